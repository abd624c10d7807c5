// GPS C/A code generator with the previous, current and next chip of one PRN
module dvc_ca_generator (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [4:0] prn,
    input  wire       load,
    input  wire       advance,
    output reg        chip_previous,
    output reg        chip_current,
    output wire       chip_next
);

    // Both registers hold the state one shift past the current chip, so the next chip is their
    // output. After a load the current chip is chip 0, which is 1 for every PRN.
    localparam [10:1] STATE_CHIP_1 = 10'b11_1111_1110;

    reg [10:1] g1;
    reg [10:1] g2;
    reg        g2_phase;

    wire g1_feedback = g1[3] ^ g1[10];
    wire g2_feedback = g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10];

    // Phase selector taps, PRN field = PRN - 1
    always @(*) begin
        case (prn)
            5'd0: g2_phase = g2[2] ^ g2[6];
            5'd1: g2_phase = g2[3] ^ g2[7];
            5'd2: g2_phase = g2[4] ^ g2[8];
            5'd3: g2_phase = g2[5] ^ g2[9];
            5'd4: g2_phase = g2[1] ^ g2[9];
            5'd5: g2_phase = g2[2] ^ g2[10];
            5'd6: g2_phase = g2[1] ^ g2[8];
            5'd7: g2_phase = g2[2] ^ g2[9];
            5'd8: g2_phase = g2[3] ^ g2[10];
            5'd9: g2_phase = g2[2] ^ g2[3];
            5'd10: g2_phase = g2[3] ^ g2[4];
            5'd11: g2_phase = g2[5] ^ g2[6];
            5'd12: g2_phase = g2[6] ^ g2[7];
            5'd13: g2_phase = g2[7] ^ g2[8];
            5'd14: g2_phase = g2[8] ^ g2[9];
            5'd15: g2_phase = g2[9] ^ g2[10];
            5'd16: g2_phase = g2[1] ^ g2[4];
            5'd17: g2_phase = g2[2] ^ g2[5];
            5'd18: g2_phase = g2[3] ^ g2[6];
            5'd19: g2_phase = g2[4] ^ g2[7];
            5'd20: g2_phase = g2[5] ^ g2[8];
            5'd21: g2_phase = g2[6] ^ g2[9];
            5'd22: g2_phase = g2[1] ^ g2[3];
            5'd23: g2_phase = g2[4] ^ g2[6];
            5'd24: g2_phase = g2[5] ^ g2[7];
            5'd25: g2_phase = g2[6] ^ g2[8];
            5'd26: g2_phase = g2[7] ^ g2[9];
            5'd27: g2_phase = g2[8] ^ g2[10];
            5'd28: g2_phase = g2[1] ^ g2[6];
            5'd29: g2_phase = g2[2] ^ g2[7];
            5'd30: g2_phase = g2[3] ^ g2[8];
            5'd31: g2_phase = g2[4] ^ g2[9];
        endcase
    end

    assign chip_next = g1[10] ^ g2_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            g1 <= STATE_CHIP_1;
            g2 <= STATE_CHIP_1;
            chip_previous <= 1'b0;
            chip_current <= 1'b1;
        end else if (load) begin
            g1 <= STATE_CHIP_1;
            g2 <= STATE_CHIP_1;
            chip_previous <= 1'b0;
            chip_current <= 1'b1;
        end else if (advance) begin
            g1 <= {g1[9:1], g1_feedback};
            g2 <= {g2[9:1], g2_feedback};
            chip_previous <= chip_current;
            chip_current <= chip_next;
        end
    end

endmodule
