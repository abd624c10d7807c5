// Context SRAM, single port, 256 words of 32 bits
module dvc_sram_1p_256x32 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire        read,
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    output wire [31:0] read_data
);

RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
);

endmodule
