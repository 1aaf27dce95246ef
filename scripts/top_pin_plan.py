#!/usr/bin/env python3
# Top-level pin plan

import argparse

# Edges, layers and spacing
# The link layer abuts the west edge and the bridge the east edge, so both groups are centred on the die's
# height, with each clock in the middle of the group that it times. Each clock has one empty slot on either
# side. The 263 east pins take the tighter pitch, and the link pins keep room for the 1.212 GHz wires.
TRACK_OFFSET_UM = 0.012
TRACK_PITCH_UM = 0.048
PIN_DEPTH_UM = 0.084
PIN_WIDTH_UM = 0.024
EDGES = {
    "west": {"layer": "M4", "pitch": 0.384},
    "east": {"layer": "M4", "pitch": 0.192},
    "north": {"layer": "M5", "pitch": 0.336, "start": 1.68},
}


def bus(name, width):
    return [f"{name}[{bit}]" for bit in reversed(range(width))]


def west_pins():
    receive = ["link_rx_valid", "link_rx_last"] + bus("link_rx_data", 16) + ["link_rx_ready"]
    transmit = ["link_tx_valid", "link_tx_last"] + bus("link_tx_data", 16) + ["link_tx_ready"]
    return receive + ["link_rst_n", None, "link_clk", None, "east_rst_n"] + transmit


def east_pins():
    receive = ["east_rx_valid", "east_rx_last"] + bus("east_rx_data", 128) + ["east_rx_ready"]
    transmit = ["east_tx_valid", "east_tx_last"] + bus("east_tx_data", 128) + ["east_tx_ready"]
    return receive + [None, "east_clk_out", None] + transmit


def north_pins(chains):
    pins = ["scan_mode", "scan_en"]
    for chain in range(chains):
        pins += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    return pins


def snap(value):
    return round(TRACK_OFFSET_UM + round((value - TRACK_OFFSET_UM) / TRACK_PITCH_UM) * TRACK_PITCH_UM, 3)


def plan(die_width, die_height, chains):
    rows = []

    # List the side groups from north to south, centred on the die's height
    for edge, names, x in (("west", west_pins(), 0.0), ("east", east_pins(), die_width)):
        pitch = EDGES[edge]["pitch"]
        top = snap(die_height / 2 + pitch * (len(names) - 1) / 2)
        for index, name in enumerate(names):
            if name:
                rows.append((name, edge, EDGES[edge]["layer"], x, round(top - index * pitch, 3)))

    # List the test pins from west to east over the west strip
    pitch = EDGES["north"]["pitch"]
    start = snap(EDGES["north"]["start"])
    for index, name in enumerate(north_pins(chains)):
        rows.append((name, "north", EDGES["north"]["layer"], round(start + index * pitch, 3), die_height))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Print the top's pin plan: name, edge, layer, x and y in um.")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--chains", type=int, default=40)
    args = parser.parse_args()
    for name, edge, layer, x, y in plan(*args.die, args.chains):
        print(f"{name} {edge} {layer} {x:.3f} {y:.3f}")


if __name__ == "__main__":
    main()
