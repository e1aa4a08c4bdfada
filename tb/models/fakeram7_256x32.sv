// Behavioural model of fakeram7_256x32
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import macro_access_pkg::*;

  logic [31:0] memory [0:255];

  // Write or read one word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end
  end

  // Count accesses for the testbench
  always @(posedge clk) begin
    if (ce_in) begin
      accesses++;
      last_macro = $sformatf("%m");
    end
  end

endmodule
