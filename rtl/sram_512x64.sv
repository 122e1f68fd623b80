// ============================================================================
// sram_512x64.sv
// Record strip macro with capture and BIST compare
// ============================================================================

module sram_512x64 (
  input  logic          clk,
  input  logic          rst_n,

  // Functional port
  input  logic          men,
  input  logic          wen,
  input  logic          ren,
  input  logic [8:0]    addr,
  input  logic [63:0]   din,
  output logic [63:0]   dout_q,

  // BIST bus
  input  logic          bist_en,
  input  logic          bist_men,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [8:0]    bist_addr,
  input  logic          bist_wdata,
  input  logic          bist_cmp,
  input  logic          bist_expect,
  output logic          bist_fail
);

  logic [63:0] dout;
  logic          read_d;

  // BIST bus registers
  logic          bist_en_q;
  logic          bist_men_q;
  logic          bist_wen_q;
  logic          bist_ren_q;
  logic [8:0]    bist_addr_q;
  logic          bist_wdata_q;
  logic          bist_cmp_q;
  logic          bist_expect_q;
  logic          bist_cmp_d;
  logic          bist_expect_d;
  logic          bist_cmp_e;
  logic          bist_expect_e;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q     <= 1'b0;
      bist_men_q    <= 1'b0;
      bist_wen_q    <= 1'b0;
      bist_ren_q    <= 1'b0;
      bist_addr_q   <= '0;
      bist_wdata_q  <= 1'b0;
      bist_cmp_q    <= 1'b0;
      bist_expect_q <= 1'b0;
      bist_cmp_d    <= 1'b0;
      bist_expect_d <= 1'b0;
      bist_cmp_e    <= 1'b0;
      bist_expect_e <= 1'b0;
    end else begin
      bist_en_q     <= bist_en;
      bist_men_q    <= bist_men;
      bist_wen_q    <= bist_wen;
      bist_ren_q    <= bist_ren;
      bist_addr_q   <= bist_addr;
      bist_wdata_q  <= bist_wdata;
      bist_cmp_q    <= bist_cmp & bist_ren;
      bist_expect_q <= bist_expect;
      bist_cmp_d    <= bist_cmp_q;
      bist_expect_d <= bist_expect_q;
      bist_cmp_e    <= bist_cmp_d;
      bist_expect_e <= bist_expect_d;
    end
  end

  // Macro
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({64{bist_wdata_q}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_d <= 1'b0;
    else
      read_d <= (men & ren & ~bist_en_q) | (bist_men_q & bist_ren_q & bist_en_q);
  end

  always_ff @(posedge clk) begin
    if (read_d)
      dout_q <= dout;
  end

  // BIST compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_fail <= 1'b0;
    else
      bist_fail <= bist_cmp_e & (dout_q != {64{bist_expect_e}});
  end

endmodule
