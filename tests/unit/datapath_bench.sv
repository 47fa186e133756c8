module datapath_bench;
  parameter int LIST_DEPTH = 4;
  parameter int W = 39;
  localparam int MAX_LINES = 40000;

  logic clk = 0;
  logic reset = 1;
  logic [531:0] stimulus [MAX_LINES];
  logic [323:0] expect_tile [MAX_LINES];
  logic [3:0] expect_word [MAX_LINES];
  int stimulus_count, tile_count, word_count;
  int edge_count = 0;
  int due [$];
  int tiles_seen = 0, words_seen = 0, errors = 0, resets_done = 0;
  string prefix;
  bit x_when_zero;

  logic tile_valid, tile_first, tile_column, tile_zero, tile_last;
  logic [2:0] tile_index, tile_beta;
  logic [4:0] tile_alpha;
  logic [255:0] read_channel, read_extrinsic;

  logic hard_valid, hard_first;
  logic [2:0] hard_index;
  logic [63:0] hard_decision;
  logic sorted_valid, sorted_column, sorted_last;
  logic [87:0] sorted_keys;
  logic [6:0] sorted_syndrome;
  logic [2:0] sorted_beta;
  logic word_valid, word_empty;
  logic [1:0] word_flips;
  logic result_column, result_last;
  logic [47:0] result_position;
  logic [7:0] result_flip;
  logic [31:0] result_value;
  logic [2:0] result_beta;
  logic merge_valid, merge_last;
  logic [255:0] merge_extrinsic;
  logic [63:0] merge_decision;

  tpd_front front (.*);
  tpd_pattern #(.LIST_DEPTH(LIST_DEPTH)) pattern (.*);
  tpd_merge #(.W(W)) merge (.*);

  always #5 clk = ~clk;

  task automatic drive(input logic [531:0] v);
    {tile_valid, tile_first, tile_index, tile_column, tile_zero, tile_last, tile_alpha, tile_beta} = v[527:512];
    read_channel = v[511:256];
    read_extrinsic = v[255:0];
  endtask

  initial begin
    if (!$value$plusargs("prefix=%s", prefix)) prefix = "datapath";
    x_when_zero = $test$plusargs("xzero");
    begin
      int fd;
      fd = $fopen({prefix, ".count"}, "r");
      void'($fscanf(fd, "%d %d %d", stimulus_count, tile_count, word_count));
      $fclose(fd);
    end
    $readmemh({prefix, ".stimulus.hex"}, stimulus);
    $readmemh({prefix, ".expect.hex"}, expect_tile);
    $readmemh({prefix, ".words.hex"}, expect_word);
    drive('0);
    read_extrinsic = 'x;
    repeat (3) @(negedge clk);
    reset = 0;
    for (int n = 0; n < stimulus_count; n++) begin
      @(negedge clk);
      #1;
      drive(stimulus[n]);
      if (x_when_zero && tile_zero) read_extrinsic = 'x;
      if (stimulus[n][528]) begin
        tile_valid = 1'b0;
        reset = 1;
        due.delete();
        tiles_seen = int'(stimulus[n][31:0]);
        words_seen = int'(stimulus[n][63:32]);
        resets_done++;
        @(negedge clk);
        #1;
        reset = 0;
      end
    end
    @(negedge clk);
    drive('0);
    repeat (W + 10) @(negedge clk);
    if (tiles_seen != tile_count || words_seen != word_count) begin
      $display("ERROR: saw %0d of %0d tiles, %0d of %0d words", tiles_seen, tile_count, words_seen, word_count);
      errors++;
    end
    $display("%s %s: depth %0d, W %0d, %0d tiles, %0d words, %0d resets, %0d errors", errors == 0 ? "PASS" : "FAIL", prefix, LIST_DEPTH, W, tiles_seen, words_seen, resets_done, errors);
    $finish;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!reset && tile_valid) due.push_back(edge_count + W - 2);
  end

  always @(negedge clk) begin
    if (!reset) begin
      if (due.size() > 0 && due[0] == edge_count - 1) begin
        void'(due.pop_front());
        if (!merge_valid) begin
          $display("ERROR: tile %0d missing at edge %0d", tiles_seen, edge_count - 1);
          errors++;
        end else begin
          logic [323:0] e;
          e = expect_tile[tiles_seen];
          if (merge_last !== e[320]) begin
            $display("ERROR: tile %0d last %b expected %b", tiles_seen, merge_last, e[320]);
            errors++;
          end
          if (e[320] && merge_decision !== e[319:256]) begin
            $display("ERROR: tile %0d decision %h expected %h", tiles_seen, merge_decision, e[319:256]);
            errors++;
          end
          if (!e[320] && merge_extrinsic !== e[255:0]) begin
            $display("ERROR: tile %0d extrinsic\n got %h\n exp %h", tiles_seen, merge_extrinsic, e[255:0]);
            errors++;
          end
        end
        tiles_seen++;
      end else if (merge_valid) begin
        $display("ERROR: unexpected merge_valid at edge %0d", edge_count - 1);
        errors++;
      end
      if (word_valid) begin
        if ({word_flips, word_empty} !== expect_word[words_seen][2:0]) begin
          $display("ERROR: word %0d flips %0d empty %b expected %h", words_seen, word_flips, word_empty, expect_word[words_seen]);
          errors++;
        end
        words_seen++;
      end
      if (errors > 20) begin
        $display("FAIL %s: too many errors", prefix);
        $finish;
      end
    end
  end
endmodule
