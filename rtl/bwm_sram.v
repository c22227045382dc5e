// One 512x32 SRAM macro, port 0 read or write, port 1 read only
module bwm_sram (
  input  wire        clk,
  input  wire        p0_en,
  input  wire        p0_we,
  input  wire [3:0]  p0_mask,
  input  wire [8:0]  p0_addr,
  input  wire [31:0] p0_wdata,
  output wire [31:0] p0_rdata,
  input  wire        p1_en,
  input  wire [8:0]  p1_addr,
  output wire [31:0] p1_rdata
);

  // Active-low selects of the macro
  wire p0_select_n = ~p0_en;
  wire p0_write_n = ~p0_we;
  wire p1_select_n = ~p1_en;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (p0_select_n),
    .web0   (p0_write_n),
    .wmask0 (p0_mask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk),
    .csb1   (p1_select_n),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule
