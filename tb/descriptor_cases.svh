// Descriptors in the upper half of the descriptor memory

  // A directory entry gives a descriptor's first word in bits 24:16, 0 to 511 (Cornice-SA interface,
  // Descriptors). The sign-off bench's image ends at word 204, so no first word there has bit 8 set. This case
  // lays four descriptors out from words 256 to 511 and reads each back through GET_DESCRIPTOR, and selects a
  // configuration whose descriptor starts there. Each one's word 256 lower holds other bytes or nothing.
  localparam int HIGH_STRING_WORD = 300;
  localparam int HIGH_ODD_WORD = 385;
  localparam int HIGH_CONFIGURATION_WORD = 448;
  localparam int HIGH_BOS_WORD = 504;
  localparam int HIGH_CONFIGURATION_VALUE = 2;
  localparam int HIGH_CONFIGURATION_INTERFACES = 2;

  // Queue a CONFIG load of whole beats that cover the given words
  function automatic void queue_words(int first_word, int bytes);
    int words;
    words = (bytes + 7) / 8;
    words += words % 2;
    config_queue.push_back(first_word);
    config_words.push_back(words);
    configs_queued++;
  endfunction

  task automatic test_descriptor_high();
    payload_id id;
    power_up_loaded();

    // Lay the descriptors out in the model's image, then load the directory and each descriptor
    id = '{210, 1, 90};
    control.put_descriptor(3, 3, HIGH_STRING_WORD, make_payload(id));
    id = '{210, 2, 40};
    control.put_descriptor(3, 2, HIGH_ODD_WORD, make_payload(id));
    id = '{210, 3, 60};
    control.put_descriptor(2, 0, HIGH_CONFIGURATION_WORD,
                           configuration_bytes(make_payload(id), HIGH_CONFIGURATION_INTERFACES,
                                               HIGH_CONFIGURATION_VALUE));
    id = '{210, 4, 64};
    control.put_descriptor(0, 0, HIGH_BOS_WORD, make_payload(id));
    queue_words(0, 128);
    queue_words(HIGH_STRING_WORD, 90);
    queue_words(HIGH_ODD_WORD, 40);
    queue_words(HIGH_CONFIGURATION_WORD, 60);
    queue_words(HIGH_BOS_WORD, 64);
    wait (configs_done >= configs_queued || finished);
    wait_cycles(CONFIG_SETTLE);
    $display("[%0d] descriptors loaded at words %0d, %0d, %0d and %0d", cycle, HIGH_STRING_WORD, HIGH_ODD_WORD,
             HIGH_CONFIGURATION_WORD, HIGH_BOS_WORD);

    // Whole descriptors, one cut short, and the BOS descriptor that ends on the last word
    standard_request(8'h80, 8'd6, 16'h0303, 16'h0409, 16'd255);
    standard_request(8'h80, 8'd6, 16'h0303, 16'h0409, 16'd5);
    standard_request(8'h80, 8'd6, 16'h0302, 16'h0409, 16'd255);
    standard_request(8'h80, 8'd6, 16'h0200, 16'h0000, 16'd255);
    standard_request(8'h80, 8'd6, 16'h0F00, 16'h0000, 16'd64);

    // SET_CONFIGURATION checks the descriptor at its first word, and GET_CONFIGURATION reports the value
    standard_request(8'h00, 8'd9, 16'(HIGH_CONFIGURATION_VALUE), 16'h0000, 16'd0);
    if (!host_configured) fail($sformatf("configuration %0d of the descriptor at word %0d was not selected",
                                         HIGH_CONFIGURATION_VALUE, HIGH_CONFIGURATION_WORD));
    standard_request(8'h80, 8'd8, 16'h0000, 16'h0000, 16'd1);
    settle_and_check();
  endtask
