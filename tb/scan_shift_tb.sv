// Pupuke-DBF scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int EXTRA_CYCLES = 100;
  localparam int PRINTED_ERRORS = 20;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic recon_ready;
  logic param_ready;
  logic filt_valid;
  logic [159:0] filt_data;
  logic [15:0] filt_tag;
  logic ls_rd_valid;
  logic [17:0] ls_rd_addr;
  logic ls_rdata_ready;
  logic ls_wr_valid;
  logic [17:0] ls_wr_addr;
  logic [159:0] ls_wr_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  // Hold the resets released and the functional inputs idle; in shift the scan flops ignore their data inputs.
  pupuke_dbf dut (
    .core_clk (core_clk),
    .core_rst_n (1'b1),
    .ring_clk (ring_clk),
    .ring_rst_n (1'b1),
    .recon_valid (1'b0),
    .recon_ready (recon_ready),
    .recon_data (160'd0),
    .recon_tag (16'd0),
    .param_valid (1'b0),
    .param_ready (param_ready),
    .param_data (64'd0),
    .filt_valid (filt_valid),
    .filt_ready (1'b0),
    .filt_data (filt_data),
    .filt_tag (filt_tag),
    .ls_rd_valid (ls_rd_valid),
    .ls_rd_ready (1'b0),
    .ls_rd_addr (ls_rd_addr),
    .ls_rdata_valid (1'b0),
    .ls_rdata_ready (ls_rdata_ready),
    .ls_rdata (160'd0),
    .ls_wr_valid (ls_wr_valid),
    .ls_wr_ready (1'b0),
    .ls_wr_addr (ls_wr_addr),
    .ls_wr_data (ls_wr_data),
    .ring_in_valid (1'b0),
    .ring_in_data (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en (1'b1),
    .test_mode (1'b1),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // chain table: length and inversion parity of each chain
  int length [CHAINS];
  int inverted [CHAINS];
  int longest = 0;
  int shortest = 0;
  int errors = 0;
  int checked [CHAINS];

  // pattern history, one bit per chain and cycle
  localparam int MAX_CYCLES = 1 << 16;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [31:0] random_state = 32'h1D87_2B41;

  function automatic bit next_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7];
  endfunction

  // Read the chain table that the trace wrote
  task automatic read_table();
    string path;
    int handle;
    int chain;
    int count;
    int parity;
    int found;
    bit seen [CHAINS];
    if (!$value$plusargs("chains=%s", path)) begin
      $display("ERROR no +chains=FILE given");
      $display("scan_shift: failed");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR cannot open %s", path);
      $display("scan_shift: failed");
      $finish;
    end
    for (int index = 0; index < CHAINS; index++) seen[index] = 1'b0;
    for (int index = 0; index < CHAINS; index++) begin
      found = $fscanf(handle, "%d %d %d\n", chain, count, parity);
      if (found != 3 || chain < 0 || chain >= CHAINS || count < 1 || parity < 0 || parity > 1 || seen[chain]) begin
        $display("ERROR %s line %0d is not a chain, length and parity", path, index + 1);
        $display("scan_shift: failed");
        $finish;
      end
      seen[chain] = 1'b1;
      length[chain] = count;
      inverted[chain] = parity;
    end
    $fclose(handle);
    shortest = length[0];
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] > longest) longest = length[index];
      if (length[index] < shortest) shortest = length[index];
      checked[index] = 0;
      $display("scan_shift: chain %0d, %0d flops, %s", index, length[index], inverted[index] ? "inverting" : "not inverting");
    end
  endtask

  initial begin
    int cycles;
    bit expected;
    read_table();
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR chains of %0d flops are longer than the testbench's %0d cycles", longest, MAX_CYCLES);
      $display("scan_shift: failed");
      $finish;
    end
    $display("scan_shift: %0d shift cycles through chains of %0d to %0d flops", cycles, shortest, longest);

    // Shift with both clocks in phase, as the tester does
    #(SHIFT_PERIOD_NS);
    for (int cycle = 1; cycle <= cycles; cycle++) begin

      // apply the next bit of every chain
      for (int chain = 0; chain < CHAINS; chain++) pattern[cycle - 1][chain] = next_bit();
      scan_in = pattern[cycle - 1];
      #(SHIFT_PERIOD_NS / 2.0);
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 4.0);

      // After edge k a chain of L flops shows the bit applied before edge k - L + 1.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[cycle - length[chain]][chain] ^ inverted[chain][0];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= PRINTED_ERRORS)
              $display("ERROR shift cycle %0d: scan_out[%0d] is %b, expected %b", cycle, chain, scan_out[chain], expected);
          end
          checked[chain]++;
        end
      end
      #(SHIFT_PERIOD_NS / 4.0);
      core_clk = 1'b0;
      ring_clk = 1'b0;
      if (cycle % 500 == 0) begin
        $display("scan_shift: %0d of %0d shift cycles, %0d errors", cycle, cycles, errors);
        $fflush();
      end
    end

    // verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] < EXTRA_CYCLES) begin
        $display("ERROR chain %0d: only %0d bits checked", chain, checked[chain]);
        errors++;
      end
    end
    $display("scan_shift: %0d bits checked per chain at least, %0d errors", EXTRA_CYCLES, errors);
    if (errors == 0) $display("scan_shift: passed");
    else $display("scan_shift: failed");
    $finish;
  end

endmodule
