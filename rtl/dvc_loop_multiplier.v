// Signed 18x18 multiplier of the loop processor, one full stage between registers
module dvc_loop_multiplier (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [17:0] operand_a_next,
    input  wire [17:0] operand_b_next,
    output reg  [35:0] product
);

// Radix-4 Booth rows. Each row is kept positive by inverting its sign bit, and
// the constant below takes the 2^18 per row back out, so the sum needs no sign
// extension.
localparam [35:0] ROW_SIGN_CORRECTION = 36'hAAAAC0000;

reg [17:0] operand_a;
reg [17:0] operand_b;

wire [18:0] multiplier_digits = {operand_b, 1'b0};
wire [18:0] multiple_single = {operand_a[17], operand_a};
wire [18:0] multiple_double = {operand_a, 1'b0};

reg [35:0] row_sum;
reg [2:0]  digit;
reg [18:0] multiple;
reg        negative;
reg [18:0] row;
integer    k;

always @* begin
    row_sum = ROW_SIGN_CORRECTION;
    for (k = 0; k < 9; k = k + 1) begin
        digit = multiplier_digits[2*k +: 3];
        case (digit)
            3'b001, 3'b010, 3'b101, 3'b110: multiple = multiple_single;
            3'b011, 3'b100: multiple = multiple_double;
            default: multiple = 19'd0;
        endcase
        negative = digit[2] & ~(digit[1] & digit[0]);
        row = multiple ^ {19{negative}};
        row_sum = row_sum + ({17'd0, ~row[18], row[17:0]} << (2 * k)) + ({35'd0, negative} << (2 * k));
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        operand_a <= 18'd0;
        operand_b <= 18'd0;
        product <= 36'd0;
    end else begin
        operand_a <= operand_a_next;
        operand_b <= operand_b_next;
        product <= row_sum;
    end
end

endmodule
