// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 16
);

  localparam real PERIOD = 10.0;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs stay idle
  brocket_rdoq dut (
    .coef_valid      (1'b0),
    .coef_ready      (),
    .coef_data       (64'd0),
    .coef_first      (1'b0),
    .coef_last       (1'b0),
    .coef_cfg        (1'b0),
    .coef_tu_size    (2'd0),
    .coef_qp         (7'd0),
    .coef_lambda_idx (4'd0),
    .lvl_valid       (),
    .lvl_ready       (1'b1),
    .lvl_data        (),
    .lvl_first       (),
    .lvl_last        (),
    .lvl_tu_size     (),
    .lvl_last_pos    (),
    .cost_valid      (),
    .cost_ready      (1'b1),
    .cost_data       (),
    .cost_status     (),
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  int expect_length [CHAINS];
  bit expect_polarity [CHAINS];
  int learned_length [CHAINS];
  bit learned_polarity [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  int cycles = 0;
  int errors = 0;
  logic [31:0] lfsr;

  // read the lengths and polarities traced in the netlist
  task automatic read_expect();
    string path;
    int file;
    int chain;
    int length;
    int polarity;
    if (!$value$plusargs("expect=%s", path)) $fatal(1, "SCAN: +expect=FILE is missing");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "SCAN: +cycles=N is missing");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN: cannot open %s", path);
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d", chain, length, polarity) != 3 || chain != i)
        $fatal(1, "SCAN: %s has no line for chain %0d", path, i);
      expect_length[i] = length;
      expect_polarity[i] = polarity[0];
    end
    $fclose(file);
  endtask

  // shift one word a cycle, sampling the outputs before the new inputs
  task automatic shift(input int count, input bit random);
    for (int c = 0; c < count; c++) begin
      @(negedge clk);
      seen.push_back(scan_out);
      if (random) begin
        for (int i = 0; i < CHAINS; i++) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          scan_in[i] = lfsr[0];
        end
      end else begin
        scan_in = '0;
      end
      sent.push_back(scan_in);
    end
  endtask

  // bit that entered a chain some cycles before the sample at index
  function automatic logic entered(int index, int length, int chain);
    if (index - length < 0) return 1'b0;
    return sent[index - length][chain];
  endfunction

  // find the length and polarity that explain a chain's output
  function automatic bit learn(int chain, int first, int last);
    for (int length = 1; length < last - first - 32; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int c = first; c < last && match; c++)
          if (seen[c][chain] !== (entered(c, length, chain) ^ polarity[0])) match = 1'b0;
        if (match) begin
          learned_length[chain] = length;
          learned_polarity[chain] = polarity[0];
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  initial begin
    int flush_end;
    int first_end;
    int mismatches;

    read_expect();
    $display("SCAN: %0d chains, %0d shift cycles a pass, period %0.1f ns", CHAINS, cycles, PERIOD);

    // reset, then release and enter shift
    repeat (4) @(posedge clk);
    #(PERIOD / 4.0);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(PERIOD / 4.0);
    scan_en = 1'b1;

    // flush every chain with zeros
    shift(cycles, 1'b0);
    flush_end = seen.size();
    @(negedge clk);
    if ($isunknown(scan_out)) begin
      $display("SCAN: scan_out is unknown after the flush: %b", scan_out);
      errors++;
    end

    // learn each chain from a first random pattern
    lfsr = 32'h1f2e_3d4c;
    shift(cycles, 1'b1);
    first_end = seen.size();
    for (int i = 0; i < CHAINS; i++) begin
      if (!learn(i, flush_end, first_end)) begin
        $display("SCAN: chain %0d broken: no length up to %0d explains its output", i, cycles - 32);
        errors++;
      end else if (learned_length[i] != expect_length[i] || learned_polarity[i] != expect_polarity[i]) begin
        $display("SCAN: chain %0d shifts with length %0d, %0s; netlist has length %0d, %0s", i,
                 learned_length[i], learned_polarity[i] ? "inverting" : "non-inverting",
                 expect_length[i], expect_polarity[i] ? "inverting" : "non-inverting");
        errors++;
      end else begin
        $display("SCAN: chain %0d length %0d, %0s", i, learned_length[i],
                 learned_polarity[i] ? "inverting" : "non-inverting");
      end
    end

    // check a second pattern bit for bit
    lfsr = 32'h8badf00d;
    shift(cycles, 1'b1);
    for (int i = 0; i < CHAINS; i++) begin
      mismatches = 0;
      for (int c = first_end; c < seen.size(); c++)
        if (seen[c][i] !== (entered(c, expect_length[i], i) ^ expect_polarity[i])) mismatches++;
      if (mismatches != 0) begin
        $display("SCAN: chain %0d: %0d of %0d bits of the second pattern wrong", i, mismatches,
                 seen.size() - first_end);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
      $fatal(1, "SCAN SHIFT FAIL");
    end
  end

endmodule
