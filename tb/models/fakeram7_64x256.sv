// Behavioural model of fakeram7_64x256
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import macro_access_pkg::*;

  logic [255:0] memory [0:63];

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
