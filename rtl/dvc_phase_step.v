// Serial multipliers for the deskew phase step of both carrier paths
module dvc_phase_step (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load,
    input  wire [31:0] freq_a,
    input  wire [31:0] freq_b,
    input  wire [14:0] delta_a,
    input  wire [14:0] delta_b,
    output reg  [31:0] product_a,
    output reg  [31:0] product_b
);

    // We add F << k for every set bit k of delta, LSB first, for k = 0 to 31, with the bits above
    // 14 repeating the sign. That gives delta * F mod 2^32 without a final subtraction. After 32
    // steps the multiplicands have shifted out, so the products hold without a stop condition.
    // The delta bits come from the hub over a long wire, so each is registered before the adder.
    reg [4:0]  bit_index;
    reg        digit_a;
    reg        digit_b;
    reg [31:0] multiplicand_a;
    reg [31:0] multiplicand_b;

    wire [3:0] digit_select = (bit_index > 5'd14) ? 4'd14 : bit_index[3:0];
    wire [31:0] addend_a = digit_a ? multiplicand_a : 32'd0;
    wire [31:0] addend_b = digit_b ? multiplicand_b : 32'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_index <= 5'd0;
            digit_a <= 1'b0;
            digit_b <= 1'b0;
            multiplicand_a <= 32'd0;
            multiplicand_b <= 32'd0;
            product_a <= 32'd0;
            product_b <= 32'd0;
        end else if (load) begin
            bit_index <= 5'd1;
            digit_a <= delta_a[0];
            digit_b <= delta_b[0];
            multiplicand_a <= freq_a;
            multiplicand_b <= freq_b;
            product_a <= 32'd0;
            product_b <= 32'd0;
        end else begin
            bit_index <= bit_index + 5'd1;
            digit_a <= delta_a[digit_select];
            digit_b <= delta_b[digit_select];
            multiplicand_a <= {multiplicand_a[30:0], 1'b0};
            multiplicand_b <= {multiplicand_b[30:0], 1'b0};
            product_a <= product_a + addend_a;
            product_b <= product_b + addend_b;
        end
    end

endmodule
