// Clock gate of one channel
module dvc_clock_gate (
    input  wire clk,
    input  wire gate,
    input  wire scan_enable,
    output wire gclk
);

    sg13g2_slgcp_1 u_cell (
        .CLK(clk),
        .GATE(gate),
        .SCE(scan_enable),
        .GCLK(gclk)
    );

endmodule
