module tpd_eco1_patch (
  input  logic        pclk,
  input  logic        clk,
  input  logic        test_mode,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic        apb_settled_n,
  input  logic        core_apb_settled_n,
  input  logic        core_settled_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic        request_next,
  input  logic        request_n,
  input  logic        counter_wait_n,
  input  logic        issued_n,
  input  logic        read_data_2,
  output logic        address_4,
  output logic        read_data_2_next,
  input  logic        request_core_n,
  input  logic        acknowledge_n,
  input  logic [1:0]  select_n,
  input  logic [1:0]  flips_n,
  input  logic        valid_n,
  input  logic        empty_n,
  input  logic        dropped_term,
  input  logic        start_term,
  input  logic [4:0]  low_bits,
  output logic [4:0]  low_bits_next,
  output logic [3:0]  keep,
  output logic [31:0] block_next
);

  logic        apb_reset;
  logic        core_reset_apb;
  logic        reset;
  logic        setup;
  logic        clear_alias;
  logic        issue;
  logic        status_read;
  logic        counter_clear;
  logic        clear_lost;
  logic        snapshot_copy;
  logic [3:0]  cleared;
  logic [1:0]  select;
  logic [4:0]  increment;
  logic        decode_start;
  logic [31:0] block_count;
  logic [31:1] block_carries;

  // the three reset synchronizers' outputs, as the RTL forms them
  assign apb_reset = test_mode ? ~presetn : apb_settled_n;
  assign core_reset_apb = test_mode ? ~rst_n : core_apb_settled_n;
  assign reset = test_mode ? ~rst_n : core_settled_n;

  // aliases decode as the counters
  assign setup = apb_sel & ~apb_enable;
  assign clear_alias = apb_addr[5] & apb_addr[4];
  assign address_4 = apb_addr[4] & ~apb_addr[5];

  // the request toggles exactly when a snapshot is issued
  assign issue = request_next ^ ~request_n;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      counter_clear <= 1'b0;
    end else if (issue) begin
      counter_clear <= clear_alias;
    end
  end

  // lost clearing read, returned in STATUS bit 2
  assign status_read = setup & ~apb_write & (apb_addr == 12'h010);

  always_ff @(posedge pclk) begin
    if (core_reset_apb) begin
      clear_lost <= 1'b0;
    end else if (apb_reset) begin
      clear_lost <= clear_lost | (~counter_wait_n & ~issued_n & counter_clear);
    end else if (status_read) begin
      clear_lost <= 1'b0;
    end
  end

  assign read_data_2_next = read_data_2 | (~apb_reset & status_read & clear_lost);

  // clearing copy of each counter
  assign snapshot_copy = request_core_n ^ acknowledge_n;
  assign select = ~select_n;

  for (genvar k = 0; k < 4; k++) begin : g_cleared
    assign cleared[k] = snapshot_copy & counter_clear & (select == k);
    assign keep[k] = ~reset & ~cleared[k];
  end

  // the event of the clearing cycle starts the counter again
  assign decode_start = ~start_term;
  assign increment = {decode_start, ~dropped_term, ~valid_n & ~empty_n, ~valid_n & ~flips_n[1], ~valid_n & ~flips_n[0]};
  assign low_bits_next[0] = low_bits[0] | (~reset & cleared[0] & increment[0]);
  assign low_bits_next[1] = low_bits[1] | (~reset & cleared[0] & increment[1]);
  assign low_bits_next[2] = low_bits[2] | (~reset & cleared[1] & increment[2]);
  assign low_bits_next[3] = low_bits[3] | (~reset & cleared[2] & increment[3]);
  assign low_bits_next[4] = low_bits[4] | (~reset & cleared[3] & increment[4]);

  // Block numbers for COMMIT_BLOCK, counted apart from DECODED_BLOCKS. The decode start
  // comes late in the cycle, so the carries are formed from the count alone in a module
  // of their own, which keeps logic mapping from folding the start into the chain.
  tpd_eco1_carries u_carries (
    .count   (block_count),
    .carries (block_carries)
  );

  assign block_next = block_count ^ ({block_carries, 1'b1} & {32{decode_start}});

  always_ff @(posedge clk) begin
    if (reset) begin
      block_count <= '0;
    end else begin
      block_count <= block_next;
    end
  end

endmodule

module tpd_eco1_carries (
  input  logic [31:0] count,
  output logic [31:1] carries
);

  for (genvar index = 1; index < 32; index++) begin : g_carry
    assign carries[index] = &count[index - 1:0];
  end

endmodule
