{
  "module": "action_fix",
  "inputs": {
    "setup_n": {
      "bits": [
        0,
        63
      ],
      "pin": "u_rx_parser.setup_q[{bit}]$_DFF_P_/QN"
    },
    "valid_n": {
      "pin": "u_rx_parser.ctrl_req_valid$_DFF_P_/QN"
    },
    "link_reset": {
      "pin": "u_clock_reset.link_reset_n$_SDFF_PP1_/QN"
    },
    "action_in": {
      "bits": [
        0,
        2
      ],
      "pin": "u_control_engine.action[{bit}]$_DFFE_PP_/D"
    },
    "feature_n[0]": {
      "pin": "u_control_engine.u1_enable$_DFFE_PP_/QN"
    },
    "feature_n[1]": {
      "pin": "u_control_engine.u2_enable$_DFFE_PP_/QN"
    },
    "feature_in[0]": {
      "pin": "u_control_engine.u1_enable$_DFFE_PP_/D"
    },
    "feature_in[1]": {
      "pin": "u_control_engine.u2_enable$_DFFE_PP_/D"
    }
  },
  "outputs": {
    "action_out": {
      "bits": [
        0,
        2
      ],
      "pin": "u_control_engine.action[{bit}]$_DFFE_PP_/D"
    },
    "feature_out[0]": {
      "pin": "u_control_engine.u1_enable$_DFFE_PP_/D"
    },
    "feature_out[1]": {
      "pin": "u_control_engine.u2_enable$_DFFE_PP_/D"
    }
  }
}
