// Weight divider, min(65535, floor(dividend * 256 / max(divisor, 1))), radix 4
module dvc_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load_dividend,
    input  wire        load_divisor,
    input  wire [23:0] value,
    input  wire        step,
    output wire [15:0] quotient
);

// The work register holds the partial remainder above the 16 dividend bits
// still to come, which are replaced by quotient digits as the steps go on.
// Each step compares four times the remainder, plus two dividend bits, with
// one, two and three times the divisor at once. The remainder stays below the
// divisor, so a difference is taken when it lies in 0 to 2^24 - 1. That holds
// only while the quotient fits 16 bits, which is the case exactly when the
// first remainder (the dividend's upper 16 bits) is below the divisor.
reg [39:0] work;
reg [23:0] divisor;
reg [25:0] divisor_triple;
reg        divisor_new;
reg        saturated;

wire [23:0] remainder = work[39:16];

// In the cycle after a new divisor the first subtractor forms three times the
// divisor, as four times less once
wire [25:0] trial = divisor_new ? {divisor, 2'b00} : {remainder, work[15:14]};
wire [26:0] minus_one = {1'b0, trial} - {3'b000, divisor};
wire [26:0] minus_two = {1'b0, trial} - {2'b00, divisor, 1'b0};
wire [26:0] minus_three = {1'b0, trial} - {1'b0, divisor_triple};
wire        fits_three = ~|minus_three[26:24];
wire        fits_two = ~|minus_two[26:24];
wire        fits_one = ~|minus_one[26:24];

reg [1:0]  digit;
reg [23:0] remainder_next;

always @* begin
    if (fits_three) begin
        digit = 2'd3;
        remainder_next = minus_three[23:0];
    end else if (fits_two) begin
        digit = 2'd2;
        remainder_next = minus_two[23:0];
    end else if (fits_one) begin
        digit = 2'd1;
        remainder_next = minus_one[23:0];
    end else begin
        digit = 2'd0;
        remainder_next = trial[23:0];
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        work <= 40'd0;
        divisor <= 24'd1;
        divisor_triple <= 26'd3;
        divisor_new <= 1'b0;
        saturated <= 1'b0;
    end else begin
        if (load_dividend) begin
            work <= {8'd0, value, 8'd0};
        end else if (step) begin
            work <= {remainder_next, work[13:0], digit};
        end

        if (load_divisor) begin
            divisor <= (value == 24'd0) ? 24'd1 : value;
        end
        divisor_new <= load_divisor;

        // One cycle after the divisor, before the first step
        if (divisor_new) begin
            divisor_triple <= minus_one[25:0];
            saturated <= (divisor[23:16] == 8'd0) & (remainder[15:0] >= divisor[15:0]);
        end
    end
end

assign quotient = saturated ? 16'hFFFF : work[15:0];

endmodule
