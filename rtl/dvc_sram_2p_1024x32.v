// Deskew SRAM, port A writes and port B reads, both on one clock
module dvc_sram_2p_1024x32 (
    input  wire        clk,
    input  wire        write_en,
    input  wire [9:0]  write_addr,
    input  wire [31:0] write_data,
    input  wire        read_en,
    input  wire [9:0]  read_addr,
    output wire [31:0] read_data
);

    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(write_en),
        .A_WEN(write_en),
        .A_REN(1'b0),
        .A_ADDR(write_addr),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(10'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0),
        .B_CLK(clk),
        .B_MEN(read_en),
        .B_WEN(1'b0),
        .B_REN(read_en),
        .B_ADDR(read_addr),
        .B_DIN(32'd0),
        .B_DLY(1'b1),
        .B_DOUT(read_data),
        .B_BM({32{1'b1}}),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR(10'd0),
        .B_BIST_DIN(32'd0),
        .B_BIST_BM(32'd0)
    );

endmodule
