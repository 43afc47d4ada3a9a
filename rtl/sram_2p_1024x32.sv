// Two-port 1024x32 SRAM of one FIFO pair, port A writing and port B reading.
module sram_2p_1024x32 (
  input  logic        clk,
  input  logic        rst_core_n,   // checks only

  // FUNCTIONAL WRITE PORT
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [9:0]  a_addr,
  input  logic [31:0] a_din,

  // FUNCTIONAL READ PORT
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [9:0]  b_addr,
  output logic [31:0] b_dout,

  // BIST PORTS
  input  logic        bist_enable,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic [9:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_ren,
  input  logic [9:0]  bist_b_addr
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] a_dout;   // port A never reads
  /* verilator lint_on UNUSEDSIGNAL */

  // MACRO
  // The kit requires A_DLY and B_DLY tied high.
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // ACCESS RULES
  // The macro allows no access in the cycle before or after BIST_EN changes, and its
  // Liberty has no arc for it, so the rule is checked here in simulation. A reset in
  // mid-test drops BIST_EN asynchronously next to an access, which may corrupt that word
  // and is accepted, so changes forced by rst_core_n are left out.
  logic any_enable;

  assign any_enable = a_men | b_men | bist_a_men | bist_b_men;

  bist_enable_quiet: assert property (@(posedge clk) disable iff (!rst_core_n)
      $changed(bist_enable) |-> !any_enable && !$past(any_enable))
    else $error("SRAM enable high next to a BIST_EN change");

  // The macro has no conflict handling between its ports.
  same_address_access: assert property (@(posedge clk) !(a_men && a_wen && b_men && b_ren && !bist_enable && a_addr == b_addr))
    else $error("SRAM read and write of one address in one cycle");

endmodule
