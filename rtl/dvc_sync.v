// Two-flop synchronizer
module dvc_sync #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] first_stage;
    reg [WIDTH-1:0] second_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= RESET_VALUE;
            second_stage <= RESET_VALUE;
        end else begin
            first_stage <= d;
            second_stage <= first_stage;
        end
    end

    assign q = second_stage;

endmodule
