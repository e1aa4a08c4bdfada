// Pupuke-DBF four-state netlist testbench
`timescale 1ns / 1ps

module four_state_tb;

  // clocks and resets, as the interface specification gives them
  localparam real CORE_PERIOD_NS = 0.889;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 16;

  // The pin passes two synchronizer flops and the port flops clear on the third edge.
  localparam int ASSERT_EDGES = 3;

  // Inputs change 50 ps after an edge, as in the top-level testbench.
  localparam real DRIVE_DELAY_NS = 0.05;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic recon_valid = 1'b0;
  logic recon_ready;
  logic [159:0] recon_data = '0;
  logic [15:0] recon_tag = '0;
  logic param_valid = 1'b0;
  logic param_ready;
  logic [63:0] param_data = '0;
  logic filt_valid;
  logic filt_ready = 1'b0;
  logic [159:0] filt_data;
  logic [15:0] filt_tag;
  logic ls_rd_valid;
  logic ls_rd_ready = 1'b0;
  logic [17:0] ls_rd_addr;
  logic ls_rdata_valid = 1'b0;
  logic ls_rdata_ready;
  logic [159:0] ls_rdata = '0;
  logic ls_wr_valid;
  logic ls_wr_ready = 1'b0;
  logic [17:0] ls_wr_addr;
  logic [159:0] ls_wr_data;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pupuke_dbf dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .ring_clk (ring_clk),
    .ring_rst_n (ring_rst_n),
    .recon_valid (recon_valid),
    .recon_ready (recon_ready),
    .recon_data (recon_data),
    .recon_tag (recon_tag),
    .param_valid (param_valid),
    .param_ready (param_ready),
    .param_data (param_data),
    .filt_valid (filt_valid),
    .filt_ready (filt_ready),
    .filt_data (filt_data),
    .filt_tag (filt_tag),
    .ls_rd_valid (ls_rd_valid),
    .ls_rd_ready (ls_rd_ready),
    .ls_rd_addr (ls_rd_addr),
    .ls_rdata_valid (ls_rdata_valid),
    .ls_rdata_ready (ls_rdata_ready),
    .ls_rdata (ls_rdata),
    .ls_wr_valid (ls_wr_valid),
    .ls_wr_ready (ls_wr_ready),
    .ls_wr_addr (ls_wr_addr),
    .ls_wr_data (ls_wr_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // run settings
  int core_reset_cycles = CORE_RESET_CYCLES;
  int ring_reset_cycles = RING_RESET_CYCLES;
  int idle_cycles = 400;
  int shift_cycles = 16;
  bit force_unknown = 1'b0;

  // state
  bit shifting = 1'b0;
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  int core_edges = 0;
  int ring_edges = 0;
  int core_unknown = 0;
  int ring_unknown = 0;
  int errors = 0;

  // Any bit x or z; the reduction is used because this simulator's $isunknown misreads concatenations
  function automatic bit unknown(input logic [15:0] value);
    return (^value) === 1'bx;
  endfunction

  // functional clocks
  initial begin : core_clock
    #1.0;
    while (!shifting) begin
      core_clk = 1'b1;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD_NS / 2.0);
    end
  end

  // Offset the ring clock so that its edges never meet a core edge
  initial begin : ring_clock
    #1.2005;
    while (!shifting) begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Check the core control outputs on every edge once the core reset has acted
  always @(posedge core_clk) begin
    if (!shifting) begin
      core_edges++;
      if (core_edges == ASSERT_EDGES + 1) core_checking = 1'b1;
      if (core_checking && unknown({recon_ready, param_ready, filt_valid, ls_rd_valid, ls_rdata_ready, ls_wr_valid})) begin
        core_unknown++;
        if (core_unknown <= 5)
          $display("ERROR core edge %0d: recon_ready %b param_ready %b filt_valid %b ls_rd_valid %b ls_rdata_ready %b ls_wr_valid %b",
                   core_edges, recon_ready, param_ready, filt_valid, ls_rd_valid, ls_rdata_ready, ls_wr_valid);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (!shifting) begin
      ring_edges++;
      if (ring_edges == ASSERT_EDGES + 1) ring_checking = 1'b1;
      if (ring_checking && unknown({ring_out_valid, ring_out_data})) begin
        ring_unknown++;
        if (ring_unknown <= 5)
          $display("ERROR ring edge %0d: ring_out_valid %b ring_out_data %b", ring_edges, ring_out_valid, ring_out_data);
      end
    end
  end

  // Drive an unknown ring input after reset, to see the check fail
  initial begin
    if ($test$plusargs("force_unknown")) begin
      wait (ring_rst_n === 1'b1);
      repeat (4) @(posedge ring_clk);
      ring_in_valid <= #(DRIVE_DELAY_NS) 1'bx;
      $display("four_state: ring_in_valid driven to x at ring edge %0d", ring_edges);
    end
  end

  // Release each reset after its own length
  initial begin : core_reset
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    repeat (core_reset_cycles) @(posedge core_clk);
    core_rst_n <= #(DRIVE_DELAY_NS) 1'b1;
    $display("four_state: core_rst_n released after %0d core_clk cycles", core_reset_cycles);
  end

  initial begin : ring_reset
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    repeat (ring_reset_cycles) @(posedge ring_clk);
    ring_rst_n <= #(DRIVE_DELAY_NS) 1'b1;
    $display("four_state: ring_rst_n released after %0d ring_clk cycles", ring_reset_cycles);
  end

  // idle, then shift
  initial begin : run_sequence
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    wait (core_rst_n === 1'b1 && ring_rst_n === 1'b1);
    repeat (idle_cycles) @(posedge core_clk);
    $display("four_state: %0d idle core_clk cycles after both resets, %0d core and %0d ring edges checked", idle_cycles, core_edges,
             ring_edges);

    // Stop the functional clocks low, then shift on both at the test clock
    @(negedge core_clk);
    shifting = 1'b1;
    wait (core_clk === 1'b0 && ring_clk === 1'b0);
    scan_en = 1'b1;
    test_mode = 1'b1;
    #(SHIFT_PERIOD_NS);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      scan_in = 8'(cycle * 37);
      #(SHIFT_PERIOD_NS / 2.0);
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      core_clk = 1'b0;
      ring_clk = 1'b0;
      if (cycle % 1000 == 999) begin
        $display("four_state: %0d shift cycles", cycle + 1);
        $fflush();
      end
    end
    #(SHIFT_PERIOD_NS / 2.0);
    $display("four_state: scan_out %b after %0d shift cycles", scan_out, shift_cycles);

    // verdict
    if (core_edges <= ASSERT_EDGES || ring_edges <= ASSERT_EDGES) begin
      $display("ERROR the clocks did not run");
      errors++;
    end
    if (core_unknown > 0) begin
      $display("ERROR %0d core edges with an unknown control output", core_unknown);
      errors++;
    end
    if (ring_unknown > 0) begin
      $display("ERROR %0d ring edges with an unknown ring output", ring_unknown);
      errors++;
    end
    if (unknown(scan_out)) begin
      $display("ERROR scan_out is %b after the shift", scan_out);
      errors++;
    end
    if (errors == 0) $display("four_state: passed");
    else $display("four_state: failed");
    $finish;
  end

  // watchdog
  initial begin
    #(1.0e6);
    $display("ERROR watchdog: the run passed 1 ms");
    $display("four_state: failed");
    $finish;
  end

endmodule
