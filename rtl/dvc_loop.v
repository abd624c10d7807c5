// Loop processor. After the context clear it gives every channel a 32-cycle
// slot in a fixed round robin. An update slot reads the channel's three dumps,
// rotates and weights path B against path A on two shared multipliers, runs the
// Costas, differential-phase and code loops and the power averages, and writes
// the new NCO words and status over the NCO bus. Every use of the buses, the
// multipliers, the dividers and the context ports sits at a fixed slot cycle.
// While either path of a channel is faded its differential loop is held.
module dvc_loop #(
    parameter NUM_CHANNELS = 6
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire [15:0]             sample_count,
    input  wire [2:0]              dump_shift,
    input  wire [29:0]             loop_gain,

    input  wire [NUM_CHANNELS-1:0] ch_running,
    input  wire [NUM_CHANNELS-1:0] ch_dump_pending,
    input  wire [NUM_CHANNELS-1:0] ch_init_pending,
    input  wire [NUM_CHANNELS-1:0] record_due,

    output reg  [NUM_CHANNELS-1:0] bus_sel,
    output reg  [4:0]              bus_word,
    output reg  [NUM_CHANNELS-1:0] dump_ack,
    output reg  [NUM_CHANNELS-1:0] init_ack,
    input  wire [95:0]             bus_data,

    output reg  [NUM_CHANNELS-1:0] nco_sel,
    output reg                     nco_we,
    output reg  [3:0]              nco_addr,
    output reg  [31:0]             nco_data,

    output reg                     rec_valid,
    output wire [3:0]              rec_channel,
    output reg  [3:0]              rec_word,
    output reg  [31:0]             rec_data
);

localparam [3:0] LAST_CHANNEL = 4'(NUM_CHANNELS - 1);

// Dump bus words
localparam [4:0] WORD_EARLY = 5'd1;
localparam [4:0] WORD_LATE = 5'd2;

// NCO bus addresses
localparam [3:0] NCO_FREQUENCY_A = 4'd0;
localparam [3:0] NCO_FREQUENCY_B = 4'd1;
localparam [3:0] NCO_CODE_RATE = 4'd2;
localparam [3:0] NCO_PROMPT = 4'd3;
localparam [3:0] NCO_TAGS = 4'd4;
localparam [3:0] NCO_TAG_NCO = 4'd5;
localparam [3:0] NCO_WEIGHTS = 4'd6;
localparam [3:0] NCO_PHASE = 4'd7;
localparam [3:0] NCO_DIFFERENCE = 4'd8;
localparam [3:0] NCO_COMMIT = 4'd15;

// Context words
localparam [3:0] CARRIER_FREQUENCY = 4'd0;
localparam [3:0] CARRIER_PHASE = 4'd1;
localparam [3:0] CARRIER_DIFFERENCE = 4'd2;
localparam [3:0] CARRIER_PHASOR = 4'd3;
localparam [3:0] POWER_SIGNAL_A = 4'd0;
localparam [3:0] POWER_NOISE_A = 4'd1;
localparam [3:0] POWER_SIGNAL_B = 4'd2;
localparam [3:0] POWER_NOISE_B = 4'd3;
localparam [3:0] POWER_WEIGHTS = 4'd4;

// Dump reads
localparam [4:0] DUMP_PROMPT = 5'd1;
localparam [4:0] DUMP_EARLY = 5'd2;
localparam [4:0] DUMP_LATE = 5'd3;

// Multiplier pairs, by the slot cycle that loads their operands. The products
// are registered one cycle later and summed in the cycle after that.
localparam [4:0] LOAD_ROTATE_I_PROMPT = 5'd1;
localparam [4:0] LOAD_ROTATE_Q_PROMPT = 5'd2;
localparam [4:0] LOAD_WEIGHT_I_PROMPT = 5'd3;
localparam [4:0] LOAD_WEIGHT_Q_PROMPT = 5'd4;
localparam [4:0] LOAD_SIGNAL_A = 5'd5;
localparam [4:0] LOAD_SIGNAL_B = 5'd6;
localparam [4:0] LOAD_PHASE_ERROR = 5'd7;
localparam [4:0] LOAD_ROTATE_I_EARLY = 5'd8;
localparam [4:0] LOAD_ROTATE_Q_EARLY = 5'd9;
localparam [4:0] LOAD_WEIGHT_I_EARLY = 5'd10;
localparam [4:0] LOAD_WEIGHT_Q_EARLY = 5'd11;
localparam [4:0] LOAD_NOISE_A = 5'd12;
localparam [4:0] LOAD_NOISE_B = 5'd13;
localparam [4:0] LOAD_ROTATE_I_LATE = 5'd14;
localparam [4:0] LOAD_ROTATE_Q_LATE = 5'd15;
localparam [4:0] LOAD_WEIGHT_I_LATE = 5'd16;
localparam [4:0] LOAD_WEIGHT_Q_LATE = 5'd17;
localparam [4:0] LOAD_PROMPT_SCALE = 5'd18;
localparam [4:0] LOAD_CODE_ERROR = 5'd20;

localparam [4:0] SUM_ROTATE_I_PROMPT = LOAD_ROTATE_I_PROMPT + 5'd2;
localparam [4:0] SUM_ROTATE_Q_PROMPT = LOAD_ROTATE_Q_PROMPT + 5'd2;
localparam [4:0] SUM_WEIGHT_Q_PROMPT = LOAD_WEIGHT_Q_PROMPT + 5'd2;
localparam [4:0] SUM_PHASE_ERROR = LOAD_PHASE_ERROR + 5'd2;
localparam [4:0] SUM_SIGNAL_A = LOAD_SIGNAL_A + 5'd2;
localparam [4:0] SUM_SIGNAL_B = LOAD_SIGNAL_B + 5'd2;
localparam [4:0] SUM_WEIGHT_I_EARLY = LOAD_WEIGHT_I_EARLY + 5'd2;
localparam [4:0] SUM_WEIGHT_Q_EARLY = LOAD_WEIGHT_Q_EARLY + 5'd2;
localparam [4:0] SUM_NOISE_A = LOAD_NOISE_A + 5'd2;
localparam [4:0] SUM_NOISE_B = LOAD_NOISE_B + 5'd2;
localparam [4:0] SUM_CODE_ERROR = LOAD_CODE_ERROR + 5'd2;

// The Costas error goes into the loop error register as soon as the combined
// prompt is in. The late I sum is in last_result one cycle before the code
// error loads.
localparam [4:0] LOAD_COSTAS_ERROR = SUM_WEIGHT_Q_PROMPT + 5'd1;
localparam [4:0] DIFFERENCE_I_COMBINED = LOAD_CODE_ERROR - 5'd1;

// Code discriminator normalizer. The prompt squarers load the combined prompt
// as it leaves the product adder; the prompt power is summed, its leading one
// found and its 16-bit mantissa divided into 2^30 while the shared multipliers
// work on the early and late taps. The shared pair then scales the prompt by
// the reciprocal, and the code error is shifted by the power's exponent.
localparam [4:0] LOAD_PROMPT_POWER = SUM_WEIGHT_Q_PROMPT;
localparam [4:0] NORMALIZE_DIVIDEND = LOAD_PROMPT_POWER + 5'd1;
localparam [4:0] NORMALIZE_DIVISOR = LOAD_PROMPT_POWER + 5'd2;
localparam [4:0] NORMALIZE_FIRST = NORMALIZE_DIVISOR + 5'd2;
localparam [4:0] NORMALIZE_LAST = NORMALIZE_FIRST + 5'd7;
localparam [23:0] RECIPROCAL_DIVIDEND = 24'h400000;
localparam signed [51:0] CODE_ERROR_LIMIT = 52'sd32768;

// The tap register moves on to the early tap, then to the late tap
localparam [4:0] ADVANCE_TO_EARLY = LOAD_PHASE_ERROR;
localparam [4:0] ADVANCE_TO_LATE = LOAD_NOISE_B;

// Averages and dividers
localparam [4:0] AVERAGE_SIGNAL_A = SUM_SIGNAL_A + 5'd1;
localparam [4:0] AVERAGE_SIGNAL_B = SUM_SIGNAL_B + 5'd1;
localparam [4:0] AVERAGE_NOISE_A = SUM_NOISE_A + 5'd1;
localparam [4:0] AVERAGE_NOISE_B = SUM_NOISE_B + 5'd1;
localparam [4:0] PREPARE_DIVISOR_A = AVERAGE_NOISE_A + 5'd1;
localparam [4:0] PREPARE_DIVISOR_B = AVERAGE_NOISE_B + 5'd1;
localparam [4:0] DIVIDE_FIRST = PREPARE_DIVISOR_B + 5'd1;
localparam [4:0] DIVIDE_LAST = DIVIDE_FIRST + 5'd7;

// Loop filter adder
localparam [4:0] FILTER_CARRIER = 5'd8;
localparam [4:0] FILTER_FREQUENCY_A = 5'd9;
localparam [4:0] FILTER_PHASE = 5'd10;
localparam [4:0] FILTER_DIFFERENCE = 5'd11;
localparam [4:0] FILTER_FREQUENCY_B = 5'd19;
localparam [4:0] FILTER_CODE_INTEGRATOR = 5'd23;
localparam [4:0] FILTER_CODE_RATE = 5'd24;

// Phasor table lookups, update slot and init slot
localparam [4:0] LOOKUP_COSINE = 5'd11;
localparam [4:0] LOOKUP_SINE = 5'd12;
localparam [4:0] LOOKUP_COSINE_INIT = 5'd3;
localparam [4:0] LOOKUP_SINE_INIT = 5'd4;

// Context port cycles
localparam CARRIER_READ_PHASOR = 30;
localparam CARRIER_READ_FREQUENCY = 6;
localparam CARRIER_READ_PHASE = 8;
localparam CARRIER_READ_DIFFERENCE = 9;
localparam CARRIER_WRITE_FREQUENCY = 10;
localparam CARRIER_WRITE_PHASE = 11;
localparam CARRIER_WRITE_DIFFERENCE = 12;
localparam CARRIER_WRITE_PHASOR = 13;
localparam CARRIER_INIT_FREQUENCY = 2;
localparam CARRIER_INIT_PHASE = 3;
localparam CARRIER_INIT_DIFFERENCE = 4;
localparam CARRIER_INIT_PHASOR = 5;
localparam CODE_READ_RATE = 21;
localparam CODE_WRITE_RATE = 24;
localparam CODE_INIT_RATE = 2;
localparam POWER_READ_WEIGHTS = 0;
localparam POWER_READ_SIGNAL_A = 6;
localparam POWER_READ_SIGNAL_B = 7;
localparam POWER_WRITE_SIGNAL_A = 9;
localparam POWER_WRITE_SIGNAL_B = 10;
localparam POWER_READ_NOISE_A = 13;
localparam POWER_READ_NOISE_B = 14;
localparam POWER_WRITE_NOISE_A = 16;
localparam POWER_WRITE_NOISE_B = 17;
localparam POWER_WRITE_WEIGHTS = 27;
localparam POWER_INIT_SIGNAL_A = 2;
localparam POWER_INIT_NOISE_A = 3;
localparam POWER_INIT_SIGNAL_B = 4;
localparam POWER_INIT_NOISE_B = 5;
localparam POWER_INIT_WEIGHTS = 6;

// NCO bus cycles. The commit in cycle 27 puts the new words in use from cycle 29.
// Bus cycle 24 stays empty, since the adder spends cycles 23 and 24 on the code
// filter. The phase status word goes out after the commit instead, which is
// safe because the record reads of the slot are over by then.
localparam [4:0] NCO_CYCLE_FREQUENCY_A = 5'd19;
localparam [4:0] NCO_CYCLE_FREQUENCY_B = 5'd20;
localparam [4:0] NCO_CYCLE_PROMPT = 5'd21;
localparam [4:0] NCO_CYCLE_TAGS = 5'd22;
localparam [4:0] NCO_CYCLE_WEIGHTS = 5'd23;
localparam [4:0] NCO_CYCLE_CODE_RATE = 5'd25;
localparam [4:0] NCO_CYCLE_DIFFERENCE = 5'd26;
localparam [4:0] NCO_CYCLE_COMMIT = 5'd27;
localparam [4:0] NCO_CYCLE_TAG_NCO = 5'd28;
localparam [4:0] NCO_CYCLE_PHASE = 5'd29;

// Record words are on the bus in cycles 8 to 23
localparam RECORD_FIRST = 8;
localparam RECORD_LAST = 23;

localparam [15:0] WEIGHT_START = 16'd256;

// Differential loop hold, decided once the weights are in their register
localparam HOLD_DECIDE = 3;
localparam [15:0] HOLD_ENTER = 16'd1024;
localparam [15:0] HOLD_LEAVE = 16'd1536;

// Product sum modes: {Q16, negate p1, negate p0}
localparam [2:0] MODE_ADD = 3'b000;
localparam [2:0] MODE_SECOND_MINUS_FIRST = 3'b001;
localparam [2:0] MODE_FIRST_MINUS_SECOND = 3'b010;
localparam [2:0] MODE_ADD_Q16 = 3'b100;

function [17:0] saturate_18(input [21:0] value);
    begin
        if (value[21:17] == {5{value[21]}}) begin
            saturate_18 = value[17:0];
        end else begin
            saturate_18 = {value[21], {17{~value[21]}}};
        end
    end
endfunction

function [17:0] scale_dump(input [23:0] value, input [2:0] shift);
    reg [23:0] shifted;
    begin
        shifted = $signed(value) >>> shift;
        if (shifted[23:17] == {7{shifted[23]}}) begin
            scale_dump = shifted[17:0];
        end else begin
            scale_dump = {shifted[23], {17{~shifted[23]}}};
        end
    end
endfunction

function [17:0] half_difference(input [17:0] minuend, input [17:0] subtrahend);
    reg [18:0] difference;
    begin
        difference = {minuend[17], minuend} - {subtrahend[17], subtrahend};
        half_difference = 18'(difference >> 1);
    end
endfunction

// Slot sequencer
reg                    sweep;
reg [7:0]              cycle_count;
reg [3:0]              channel;
reg [NUM_CHANNELS-1:0] channel_select;
reg                    init_slot;
reg                    update_slot;
reg                    record_slot;

wire [4:0]  slot_cycle = cycle_count[4:0];
wire        sweep_end = sweep & (cycle_count == 8'd255);
wire [31:0] cycle_now = sweep ? 32'd0 : (32'd1 << slot_cycle);
wire [31:0] cycle_next = {cycle_now[30:0], cycle_now[31] | sweep_end};
wire        slot_start = cycle_now[0];
wire [3:0]  next_channel = (channel == LAST_CHANNEL) ? 4'd0 : channel + 4'd1;

wire flag_init = |(ch_init_pending & channel_select);
wire flag_update = |(ch_running & ch_dump_pending & channel_select) & ~flag_init;
wire flag_record = |(record_due & channel_select);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sweep <= 1'b1;
        cycle_count <= 8'd0;
        channel <= LAST_CHANNEL;
        channel_select <= {1'b1, {(NUM_CHANNELS-1){1'b0}}};
        init_slot <= 1'b0;
        update_slot <= 1'b0;
        record_slot <= 1'b0;
    end else begin
        cycle_count <= cycle_count + 8'd1;

        if (sweep_end) begin
            sweep <= 1'b0;
        end

        if (cycle_next[0]) begin
            channel <= next_channel;
            channel_select <= {channel_select[NUM_CHANNELS-2:0], channel_select[NUM_CHANNELS-1]};
        end

        if (slot_start) begin
            init_slot <= flag_init;
            update_slot <= flag_update;
            record_slot <= flag_record;
        end
    end
end

// Dump bus requests. A request is registered here, the channel registers the
// selected word a cycle later, and the word reaches the capture registers in
// the cycle after that. The prompt of the next slot's channel is asked for
// before its flags are known; while an init is pending the channel answers
// with its seeds instead.
wire [NUM_CHANNELS-1:0] next_select = {channel_select[NUM_CHANNELS-2:0], channel_select[NUM_CHANNELS-1]};
wire read_prompt = cycle_next[0];
wire read_early = slot_start & flag_update;
wire read_late = update_slot & cycle_now[DUMP_LATE - 2];
wire read_record = record_slot & (|cycle_next[RECORD_LAST - 1:RECORD_FIRST - 1]);
// Record word w is on the bus in cycle 8 + w, so it is asked for in cycle 6 + w
wire [4:0] record_word = {1'b1, slot_cycle[3:0] + 4'd10};

reg [4:0] bus_word_late;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        bus_sel <= {NUM_CHANNELS{1'b0}};
        bus_word <= 5'd0;
        bus_word_late <= 5'd0;
        dump_ack <= {NUM_CHANNELS{1'b0}};
        init_ack <= {NUM_CHANNELS{1'b0}};
    end else begin
        bus_sel <= ({NUM_CHANNELS{read_prompt}} & next_select)
                 | ({NUM_CHANNELS{read_early | read_late | read_record}} & channel_select);
        bus_word <= ({5{read_early}} & WORD_EARLY)
                  | ({5{read_late}} & WORD_LATE)
                  | ({5{read_record}} & record_word);
        bus_word_late <= bus_word;
        dump_ack <= {NUM_CHANNELS{slot_start & flag_update}} & channel_select;
        init_ack <= {NUM_CHANNELS{slot_start & flag_init}} & channel_select;
    end
end

// Dump capture, scaled on the way in
wire [17:0] bus_i_a = scale_dump(bus_data[95:72], dump_shift);
wire [17:0] bus_q_a = scale_dump(bus_data[71:48], dump_shift);
wire [17:0] bus_i_b = scale_dump(bus_data[47:24], dump_shift);
wire [17:0] bus_q_b = scale_dump(bus_data[23:0], dump_shift);

// The tap register holds the tap being worked on (prompt, then early, then
// late), so the multiplier operands need not choose between taps. The waiting
// taps move up behind it.
reg [71:0] tap;
reg [71:0] next_tap;
reg [71:0] last_tap;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        tap <= 72'd0;
        next_tap <= 72'd0;
        last_tap <= 72'd0;
    end else if (update_slot) begin
        case (slot_cycle)
            DUMP_PROMPT: begin
                tap <= {bus_i_a, bus_q_a, bus_i_b, bus_q_b};
            end
            DUMP_EARLY: begin
                next_tap <= {bus_i_a, bus_q_a, bus_i_b, bus_q_b};
            end
            DUMP_LATE: begin
                last_tap <= {bus_i_a, bus_q_a, bus_i_b, bus_q_b};
            end
            ADVANCE_TO_EARLY: begin
                tap <= next_tap;
                next_tap <= last_tap;
            end
            ADVANCE_TO_LATE: begin
                tap <= next_tap;
            end
            default: begin
            end
        endcase
    end
end

wire [17:0] tap_i_a = tap[71:54];
wire [17:0] tap_q_a = tap[53:36];
wire [17:0] tap_i_b = tap[35:18];
wire [17:0] tap_q_b = tap[17:0];
wire [17:0] next_i_a = next_tap[71:54];
wire [17:0] next_q_a = next_tap[53:36];
wire [17:0] next_i_b = next_tap[35:18];
wire [17:0] next_q_b = next_tap[17:0];

// Records pass straight on, with the word number of the request
assign rec_channel = channel;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        rec_valid <= 1'b0;
        rec_word <= 4'd0;
        rec_data <= 32'd0;
    end else begin
        rec_valid <= bus_word_late[4];
        rec_word <= bus_word_late[3:0];
        rec_data <= bus_data[31:0];
    end
end

// Context SRAMs, each with a register at the macro
wire [31:0] carrier_out;
wire [31:0] code_out;
wire [31:0] power_out;

reg        carrier_enable;
reg        carrier_write;
reg        carrier_read;
reg [7:0]  carrier_address;
reg [31:0] carrier_write_data;
reg [31:0] carrier_read_data;

reg        code_enable;
reg        code_write;
reg        code_read;
reg [7:0]  code_address;
reg [31:0] code_write_data;
reg [31:0] code_read_data;

reg        power_enable;
reg        power_write;
reg        power_read;
reg [7:0]  power_address;
reg [31:0] power_write_data;
reg [31:0] power_read_data;

dvc_sram_1p_256x32 u_ctx_carrier (
    .clk        (clk),
    .enable     (carrier_enable),
    .write      (carrier_write),
    .read       (carrier_read),
    .address    (carrier_address),
    .write_data (carrier_write_data),
    .read_data  (carrier_out)
);

dvc_sram_1p_256x32 u_ctx_code (
    .clk        (clk),
    .enable     (code_enable),
    .write      (code_write),
    .read       (code_read),
    .address    (code_address),
    .write_data (code_write_data),
    .read_data  (code_out)
);

dvc_sram_1p_256x32 u_ctx_power (
    .clk        (clk),
    .enable     (power_enable),
    .write      (power_write),
    .read       (power_read),
    .address    (power_address),
    .write_data (power_write_data),
    .read_data  (power_out)
);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        carrier_read_data <= 32'd0;
        code_read_data <= 32'd0;
        power_read_data <= 32'd0;
    end else begin
        carrier_read_data <= carrier_out;
        code_read_data <= code_out;
        power_read_data <= power_out;
    end
end

// Phasor and weights, second register on their way to the multipliers. The
// phasor read in cycle 30 of the slot before reaches the macro register in
// cycle 0.
reg [31:0] phasor;
reg [31:0] weights;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        phasor <= 32'd0;
        weights <= 32'd0;
    end else begin
        if (cycle_now[0]) begin
            phasor <= carrier_read_data;
        end
        if (cycle_now[POWER_READ_WEIGHTS + 2]) begin
            weights <= power_read_data;
        end
    end
end

wire [17:0] cosine = {{2{phasor[31]}}, phasor[31:16]};
wire [17:0] sine = {{2{phasor[15]}}, phasor[15:0]};
wire [17:0] weight_a = {2'b00, weights[31:16]};
wire [17:0] weight_b = {2'b00, weights[15:0]};

// Hold flags. The slot's flag is rewritten at the end of cycle 3, so from
// cycle 4 on hold_selected is h' of this update. The minimum of the two weights
// is below a threshold exactly when either weight is.
reg [NUM_CHANNELS-1:0] hold;

wire hold_selected = |(hold & channel_select);
wire faded_enter = (weights[31:16] < HOLD_ENTER) | (weights[15:0] < HOLD_ENTER);
wire faded_leave = (weights[31:16] < HOLD_LEAVE) | (weights[15:0] < HOLD_LEAVE);
wire hold_next = init_slot | (hold_selected ? faded_leave : faded_enter);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        hold <= {NUM_CHANNELS{1'b1}};
    end else if ((init_slot | update_slot) & cycle_now[HOLD_DECIDE]) begin
        hold <= (hold & ~channel_select) | ({NUM_CHANNELS{hold_next}} & channel_select);
    end
end

// Multiplier operands
wire [35:0] product_0;
wire [35:0] product_1;
wire [17:0] post_saturated;
reg  [17:0] last_result;
reg  [17:0] held_i;
reg  [17:0] held_q;
reg  [17:0] combined_i;
reg  [17:0] combined_q;
reg  [17:0] minuend_i;
reg  [17:0] subtrahend_i;
reg  [17:0] minuend_q;
reg  [17:0] subtrahend_q;
reg  [17:0] operand_a0_next;
reg  [17:0] operand_b0_next;
reg  [17:0] operand_a1_next;
reg  [17:0] operand_b1_next;

// Prompt power q = I_CP^2 + Q_CP^2 on the two prompt squarers, its exponent
// L = floor(log2 q) and mantissa m = floor(q * 2^(15 - L)), 2^15 <= m < 2^16
// (both 0 for q = 0), and the reciprocal r = floor(2^30 / m) from the
// normalizer's divider. The squarers' operands are 0 outside their load cycle.
wire [35:0] square_i;
wire [35:0] square_q;
wire        load_prompt_power = update_slot & (slot_cycle == LOAD_PROMPT_POWER);
wire [17:0] square_i_next = load_prompt_power ? last_result : 18'd0;
wire [17:0] square_q_next = load_prompt_power ? post_saturated : 18'd0;
wire [35:0] prompt_power = square_i + square_q;
wire [15:0] reciprocal;
reg  [5:0]  power_exponent;
reg  [5:0]  code_error_shift;
reg  [15:0] power_mantissa;
integer     bit_index;

always @* begin
    power_exponent = 6'd0;
    for (bit_index = 1; bit_index < 36; bit_index = bit_index + 1) begin
        if (prompt_power[bit_index]) begin
            power_exponent = 6'(bit_index);
        end
    end
    if (power_exponent >= 6'd15) begin
        power_mantissa = 16'(prompt_power >> (power_exponent - 6'd15));
    end else begin
        power_mantissa = 16'(prompt_power << (6'd15 - power_exponent));
    end
end

dvc_loop_multiplier u_square_i (
    .clk            (clk),
    .rst_n          (rst_n),
    .operand_a_next (square_i_next),
    .operand_b_next (square_i_next),
    .product        (square_i)
);

dvc_loop_multiplier u_square_q (
    .clk            (clk),
    .rst_n          (rst_n),
    .operand_a_next (square_q_next),
    .operand_b_next (square_q_next),
    .product        (square_q)
);

dvc_divider u_divider_code (
    .clk           (clk),
    .rst_n         (rst_n),
    .load_dividend (update_slot & (slot_cycle == NORMALIZE_DIVIDEND)),
    .load_divisor  (update_slot & (slot_cycle == NORMALIZE_DIVISOR)),
    .value         ((slot_cycle == NORMALIZE_DIVIDEND) ? RECIPROCAL_DIVIDEND : {8'd0, power_mantissa}),
    .step          (update_slot & (slot_cycle >= NORMALIZE_FIRST) & (slot_cycle <= NORMALIZE_LAST)),
    .quotient      (reciprocal)
);

// The exponent is kept from the divisor load to the code error sum
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        code_error_shift <= 6'd0;
    end else if (update_slot & (slot_cycle == NORMALIZE_DIVISOR)) begin
        code_error_shift <= power_exponent;
    end
end

// The scaled prompt P * r >>> 15, of magnitude at most |P|, is in the product
// registers in the code error's load cycle. For q = 0 the prompt is 0.
wire [17:0] scaled_prompt_i = product_0[32:15];
wire [17:0] scaled_prompt_q = product_1[32:15];

wire [17:0] half_difference_i = half_difference(minuend_i, subtrahend_i);
wire [17:0] half_difference_q = half_difference(minuend_q, subtrahend_q);

always @* begin
    minuend_i = 18'd0;
    subtrahend_i = 18'd0;
    minuend_q = 18'd0;
    subtrahend_q = 18'd0;
    if (update_slot) begin
        case (slot_cycle)
            LOAD_NOISE_A: begin
                minuend_i = tap_i_a;
                subtrahend_i = next_i_a;
                minuend_q = tap_q_a;
                subtrahend_q = next_q_a;
            end
            LOAD_NOISE_B: begin
                minuend_i = tap_i_b;
                subtrahend_i = next_i_b;
                minuend_q = tap_q_b;
                subtrahend_q = next_q_b;
            end
            DIFFERENCE_I_COMBINED: begin
                minuend_i = held_i;
                subtrahend_i = last_result;
            end
            LOAD_CODE_ERROR: begin
                minuend_q = held_q;
                subtrahend_q = last_result;
            end
            default: begin
            end
        endcase
    end
end

always @* begin
    operand_a0_next = 18'd0;
    operand_b0_next = 18'd0;
    operand_a1_next = 18'd0;
    operand_b1_next = 18'd0;
    if (update_slot) begin
        case (slot_cycle)
            LOAD_ROTATE_I_PROMPT: begin
                operand_a0_next = bus_i_b;
                operand_b0_next = cosine;
                operand_a1_next = bus_q_b;
                operand_b1_next = sine;
            end
            LOAD_ROTATE_Q_PROMPT, LOAD_ROTATE_Q_EARLY, LOAD_ROTATE_Q_LATE: begin
                operand_a0_next = tap_i_b;
                operand_b0_next = sine;
                operand_a1_next = tap_q_b;
                operand_b1_next = cosine;
            end
            LOAD_ROTATE_I_EARLY, LOAD_ROTATE_I_LATE: begin
                operand_a0_next = tap_i_b;
                operand_b0_next = cosine;
                operand_a1_next = tap_q_b;
                operand_b1_next = sine;
            end
            LOAD_WEIGHT_I_PROMPT, LOAD_WEIGHT_I_EARLY, LOAD_WEIGHT_I_LATE: begin
                operand_a0_next = post_saturated;
                operand_b0_next = weight_b;
                operand_a1_next = tap_i_a;
                operand_b1_next = weight_a;
            end
            LOAD_WEIGHT_Q_PROMPT, LOAD_WEIGHT_Q_EARLY, LOAD_WEIGHT_Q_LATE: begin
                operand_a0_next = post_saturated;
                operand_b0_next = weight_b;
                operand_a1_next = tap_q_a;
                operand_b1_next = weight_a;
            end
            LOAD_PHASE_ERROR: begin
                operand_a0_next = tap_i_a;
                operand_b0_next = held_q;
                operand_a1_next = tap_q_a;
                operand_b1_next = held_i;
            end
            LOAD_SIGNAL_A: begin
                operand_a0_next = tap_i_a;
                operand_b0_next = tap_i_a;
                operand_a1_next = tap_q_a;
                operand_b1_next = tap_q_a;
            end
            LOAD_SIGNAL_B: begin
                operand_a0_next = tap_i_b;
                operand_b0_next = tap_i_b;
                operand_a1_next = tap_q_b;
                operand_b1_next = tap_q_b;
            end
            LOAD_NOISE_A, LOAD_NOISE_B: begin
                operand_a0_next = half_difference_i;
                operand_b0_next = half_difference_i;
                operand_a1_next = half_difference_q;
                operand_b1_next = half_difference_q;
            end
            LOAD_PROMPT_SCALE: begin
                operand_a0_next = combined_i;
                operand_b0_next = {2'b00, reciprocal};
                operand_a1_next = combined_q;
                operand_b1_next = {2'b00, reciprocal};
            end
            LOAD_CODE_ERROR: begin
                operand_a0_next = held_i;
                operand_b0_next = scaled_prompt_i;
                operand_a1_next = half_difference_q;
                operand_b1_next = scaled_prompt_q;
            end
            default: begin
            end
        endcase
    end
end

dvc_loop_multiplier u_multiplier_0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .operand_a_next (operand_a0_next),
    .operand_b_next (operand_b0_next),
    .product        (product_0)
);

dvc_loop_multiplier u_multiplier_1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .operand_a_next (operand_a1_next),
    .operand_b_next (operand_b1_next),
    .product        (product_1)
);

// Product sum: p0 + p1, p0 - p1 or p1 - p0, then Q15 or Q16 and saturation.
// The sum mode is chosen with the operands and travels with the products.
reg [2:0] mode_next;
reg [2:0] mode_product;
reg [2:0] mode_sum;

always @* begin
    mode_next = MODE_ADD;
    if (update_slot) begin
        case (slot_cycle)
            LOAD_ROTATE_Q_PROMPT, LOAD_ROTATE_Q_EARLY, LOAD_ROTATE_Q_LATE: begin
                mode_next = MODE_SECOND_MINUS_FIRST;
            end
            LOAD_PHASE_ERROR: begin
                mode_next = MODE_FIRST_MINUS_SECOND;
            end
            LOAD_WEIGHT_I_PROMPT, LOAD_WEIGHT_Q_PROMPT, LOAD_WEIGHT_I_EARLY,
            LOAD_WEIGHT_Q_EARLY, LOAD_WEIGHT_I_LATE, LOAD_WEIGHT_Q_LATE: begin
                mode_next = MODE_ADD_Q16;
            end
            default: begin
            end
        endcase
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        mode_product <= MODE_ADD;
        mode_sum <= MODE_ADD;
    end else begin
        mode_product <= mode_next;
        mode_sum <= mode_product;
    end
end

wire negate_first = mode_sum[0];
wire negate_second = mode_sum[1];
wire shift_by_16 = mode_sum[2];

wire [36:0] sum_first = {product_0[35], product_0} ^ {37{negate_first}};
wire [36:0] sum_second = {product_1[35], product_1} ^ {37{negate_second}};
wire [36:0] post_sum = sum_first + sum_second + {36'd0, negate_first | negate_second};
wire [21:0] post_shifted = shift_by_16 ? {post_sum[36], post_sum[36:16]} : post_sum[36:15];

assign post_saturated = saturate_18(post_shifted);

// Normalized code error: (e * 2^15) >>> L, limited to -2^15 to 2^15
wire signed [51:0] code_error_shifted = $signed({post_sum, 15'd0}) >>> code_error_shift;
wire signed [51:0] code_error_limited =
    (code_error_shifted > CODE_ERROR_LIMIT) ? CODE_ERROR_LIMIT :
    (code_error_shifted < -CODE_ERROR_LIMIT) ? -CODE_ERROR_LIMIT : code_error_shifted;

// Results of the product sums. The loop error register holds the Costas error
// for the two carrier filter steps, then the phase error and the code error.
wire [18:0] costas_error = combined_i[17] ? -{combined_q[17], combined_q} : {combined_q[17], combined_q};
reg [19:0] last_power;
reg [36:0] loop_error;
reg        prompt_loaded;
reg [15:0] tag_dump;
reg [15:0] tag_prompt;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        last_result <= 18'd0;
        last_power <= 20'd0;
        held_i <= 18'd0;
        held_q <= 18'd0;
        combined_i <= 18'd0;
        combined_q <= 18'd0;
        loop_error <= 37'd0;
        prompt_loaded <= 1'b0;
        tag_dump <= 16'd0;
        tag_prompt <= 16'd0;
    end else begin
        last_result <= post_saturated;
        last_power <= post_sum[35:16];
        prompt_loaded <= update_slot & (slot_cycle == SUM_WEIGHT_Q_PROMPT);

        if (update_slot) begin
            case (slot_cycle)
                SUM_ROTATE_I_PROMPT, SUM_WEIGHT_I_EARLY: begin
                    held_i <= post_saturated;
                end
                SUM_ROTATE_Q_PROMPT, SUM_WEIGHT_Q_EARLY: begin
                    held_q <= post_saturated;
                end
                DIFFERENCE_I_COMBINED: begin
                    held_i <= half_difference_i;
                end
                SUM_WEIGHT_Q_PROMPT: begin
                    combined_i <= last_result;
                    combined_q <= post_saturated;
                end
                SUM_PHASE_ERROR: begin
                    loop_error <= post_sum;
                end
                SUM_CODE_ERROR: begin
                    loop_error <= code_error_limited[36:0];
                end
                LOAD_COSTAS_ERROR: begin
                    loop_error <= {{18{costas_error[18]}}, costas_error};
                end
                default: begin
                end
            endcase
        end

        if (update_slot & cycle_now[DUMP_PROMPT]) begin
            tag_dump <= sample_count;
        end
        if (prompt_loaded) begin
            tag_prompt <= sample_count;
        end
    end
end

// Loop filter term: low 32 bits of (error * 2^16) >>> k, zero for k = 31.
// The shift is chosen a cycle ahead, so that no slot-cycle decode sits in front
// of the shifter and the adder. A held channel gets shift 31 for phi' and f_d',
// which leaves both unchanged.
reg [4:0]  gain_shift;
reg [31:0] filter_a;
reg [31:0] filter_b;
reg [31:0] carrier_result;
reg [31:0] frequency_a;
reg [31:0] difference_frequency;

wire [4:0] next_slot_cycle = slot_cycle + 5'd1;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        gain_shift <= 5'd31;
    end else begin
        gain_shift <= 5'd31;
        if (update_slot) begin
            case (next_slot_cycle)
                FILTER_CARRIER: begin
                    gain_shift <= loop_gain[9:5];
                end
                FILTER_FREQUENCY_A: begin
                    gain_shift <= loop_gain[4:0];
                end
                FILTER_PHASE: begin
                    gain_shift <= hold_selected ? 5'd31 : loop_gain[14:10];
                end
                FILTER_DIFFERENCE: begin
                    gain_shift <= hold_selected ? 5'd31 : loop_gain[19:15];
                end
                FILTER_CODE_INTEGRATOR: begin
                    gain_shift <= loop_gain[24:20];
                end
                FILTER_CODE_RATE: begin
                    gain_shift <= loop_gain[29:25];
                end
                default: begin
                end
            endcase
        end
    end
end

wire [31:0] filter_scaled = 32'($signed({loop_error, 16'd0}) >>> gain_shift);
wire [31:0] filter_term = (gain_shift == 5'd31) ? 32'd0 : filter_scaled;

// The filter adder also carries every NCO bus word, the plain ones with a zero
// term. The tag of the NCO update is the sample count of the cycle the commit
// is on the bus plus two, and h' rides in bit 16 of the same word. The sum
// never carries into bit 16 because the sample count is 27 modulo 32 there.
always @* begin
    filter_a = 32'd0;
    filter_b = filter_term;
    if (update_slot) begin
        case (slot_cycle)
            FILTER_CARRIER, FILTER_PHASE, FILTER_DIFFERENCE: begin
                filter_a = carrier_read_data;
            end
            FILTER_FREQUENCY_A: begin
                filter_a = carrier_result;
            end
            FILTER_FREQUENCY_B: begin
                filter_a = frequency_a;
                filter_b = difference_frequency;
            end
            FILTER_CODE_INTEGRATOR: begin
                filter_a = code_read_data;
            end
            FILTER_CODE_RATE: begin
                filter_a = frequency_a;
            end
            NCO_CYCLE_FREQUENCY_A - 5'd1: begin
                filter_a = frequency_a;
            end
            NCO_CYCLE_PROMPT - 5'd1: begin
                filter_a = {combined_i[17:2], combined_q[17:2]};
            end
            NCO_CYCLE_TAGS - 5'd1: begin
                filter_a = {tag_prompt, tag_dump};
            end
            NCO_CYCLE_WEIGHTS - 5'd1: begin
                filter_a = weights;
            end
            NCO_CYCLE_PHASE - 5'd1: begin
                filter_a = carrier_result;
            end
            NCO_CYCLE_DIFFERENCE - 5'd1: begin
                filter_b = difference_frequency;
            end
            NCO_CYCLE_TAG_NCO - 5'd1: begin
                filter_a = {15'd0, hold_selected, sample_count};
                filter_b = 32'd2;
            end
            default: begin
            end
        endcase
    end
end

wire [31:0] filter_sum = filter_a + filter_b;

// carrier_result holds F_c' in cycle 9 and phi' from cycle 11 on. frequency_a
// holds F_A until F_B is formed in cycle 19 and then takes G_c' in cycle 23,
// so the code word add of cycle 24 needs no register of its own.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        carrier_result <= 32'd0;
        frequency_a <= 32'd0;
        difference_frequency <= 32'd0;
    end else if (update_slot) begin
        case (slot_cycle)
            FILTER_CARRIER, FILTER_PHASE: begin
                carrier_result <= filter_sum;
            end
            FILTER_FREQUENCY_A, FILTER_CODE_INTEGRATOR: begin
                frequency_a <= filter_sum;
            end
            FILTER_DIFFERENCE: begin
                difference_frequency <= filter_sum;
            end
            default: begin
            end
        endcase
    end
end

// Next phasor from the quarter-wave table. The init slot looks up index 0.
wire [7:0]  phasor_index = init_slot ? 8'd0 : carrier_result[31:24];
wire        lookup_sine = init_slot ? cycle_now[LOOKUP_SINE_INIT] : cycle_now[LOOKUP_SINE];
wire        lookup_cosine = init_slot ? cycle_now[LOOKUP_COSINE_INIT] : (update_slot & cycle_now[LOOKUP_COSINE]);
wire [5:0]  table_index = phasor_index[5:0] ^ {6{phasor_index[6] ^ lookup_sine}};
wire        table_negate = lookup_sine ? phasor_index[7] : (phasor_index[7] ^ phasor_index[6]);
wire [14:0] table_magnitude;
wire [15:0] table_value = table_negate ? -{1'b0, table_magnitude} : {1'b0, table_magnitude};
reg  [15:0] next_cosine;

dvc_phasor_table u_phasor_table (
    .index     (table_index),
    .magnitude (table_magnitude)
);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        next_cosine <= 16'd0;
    end else if (lookup_cosine) begin
        next_cosine <= table_value;
    end
end

// Averages S' = S - (S >> 4) + p. S and N stay below 2^24 (at most 2^23 + 15),
// so we keep 24 bits.
wire [23:0] average = power_read_data[23:0] - {4'd0, power_read_data[23:4]} + {4'd0, last_power};
wire [15:0] quotient_a;
wire [15:0] quotient_b;
wire        divide_step = update_slot & (slot_cycle >= DIVIDE_FIRST) & (slot_cycle <= DIVIDE_LAST);

dvc_divider u_divider_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .load_dividend (update_slot & (slot_cycle == AVERAGE_SIGNAL_A)),
    .load_divisor  (update_slot & (slot_cycle == AVERAGE_NOISE_A)),
    .value         (average),
    .step          (divide_step),
    .quotient      (quotient_a)
);

dvc_divider u_divider_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .load_dividend (update_slot & (slot_cycle == AVERAGE_SIGNAL_B)),
    .load_divisor  (update_slot & (slot_cycle == AVERAGE_NOISE_B)),
    .value         (average),
    .step          (divide_step),
    .quotient      (quotient_b)
);

// Carrier context port, requests for the next cycle
wire carrier_sweep = sweep & ~sweep_end;
wire carrier_read_phasor = cycle_next[CARRIER_READ_PHASOR];
wire carrier_read_frequency = update_slot & cycle_next[CARRIER_READ_FREQUENCY];
wire carrier_read_phase = update_slot & cycle_next[CARRIER_READ_PHASE];
wire carrier_read_difference = update_slot & cycle_next[CARRIER_READ_DIFFERENCE];
wire carrier_write_frequency = update_slot & cycle_next[CARRIER_WRITE_FREQUENCY];
wire carrier_write_phase = update_slot & cycle_next[CARRIER_WRITE_PHASE];
wire carrier_write_difference = update_slot & cycle_next[CARRIER_WRITE_DIFFERENCE];
wire carrier_write_phasor = update_slot & cycle_next[CARRIER_WRITE_PHASOR];
wire carrier_init_frequency = init_slot & cycle_next[CARRIER_INIT_FREQUENCY];
wire carrier_init_phase = init_slot & cycle_next[CARRIER_INIT_PHASE];
wire carrier_init_difference = init_slot & cycle_next[CARRIER_INIT_DIFFERENCE];
wire carrier_init_phasor = init_slot & cycle_next[CARRIER_INIT_PHASOR];

wire [12:0] carrier_uses = {
    carrier_sweep, carrier_read_phasor, carrier_read_frequency, carrier_read_phase,
    carrier_read_difference, carrier_write_frequency, carrier_write_phase,
    carrier_write_difference, carrier_write_phasor, carrier_init_frequency,
    carrier_init_phase, carrier_init_difference, carrier_init_phasor
};
wire carrier_reads = carrier_read_phasor | carrier_read_frequency | carrier_read_phase | carrier_read_difference;
wire carrier_writes = carrier_write_frequency | carrier_write_phase | carrier_write_difference | carrier_write_phasor
                    | carrier_init_frequency | carrier_init_phase | carrier_init_difference | carrier_init_phasor;
wire [3:0] carrier_word = ({4{carrier_read_frequency | carrier_write_frequency | carrier_init_frequency}} & CARRIER_FREQUENCY)
                        | ({4{carrier_read_phase | carrier_write_phase | carrier_init_phase}} & CARRIER_PHASE)
                        | ({4{carrier_read_difference | carrier_write_difference | carrier_init_difference}} & CARRIER_DIFFERENCE)
                        | ({4{carrier_read_phasor | carrier_write_phasor | carrier_init_phasor}} & CARRIER_PHASOR);
wire [3:0] carrier_channel = carrier_read_phasor ? next_channel : channel;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        carrier_enable <= 1'b1;
        carrier_write <= 1'b1;
        carrier_read <= 1'b0;
        carrier_address <= 8'd0;
        carrier_write_data <= 32'd0;
    end else begin
        carrier_enable <= carrier_sweep | carrier_reads | carrier_writes;
        carrier_write <= carrier_sweep | carrier_writes;
        carrier_read <= carrier_reads;
        carrier_address <= carrier_sweep ? cycle_count + 8'd1 : {carrier_channel, carrier_word};
        carrier_write_data <= ({32{carrier_init_frequency}} & bus_data[63:32])
                            | ({32{carrier_write_frequency}} & carrier_result)
                            | ({32{carrier_write_phase | carrier_write_difference}} & filter_sum)
                            | ({32{carrier_write_phasor | carrier_init_phasor}} & {next_cosine, table_value});
    end
end

// Code context port
wire code_sweep = sweep & ~sweep_end;
wire code_read_rate = update_slot & cycle_next[CODE_READ_RATE];
wire code_write_rate = update_slot & cycle_next[CODE_WRITE_RATE];
wire code_init_rate = init_slot & cycle_next[CODE_INIT_RATE];
wire [3:0] code_uses = {code_sweep, code_read_rate, code_write_rate, code_init_rate};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        code_enable <= 1'b1;
        code_write <= 1'b1;
        code_read <= 1'b0;
        code_address <= 8'd0;
        code_write_data <= 32'd0;
    end else begin
        code_enable <= code_sweep | code_read_rate | code_write_rate | code_init_rate;
        code_write <= code_sweep | code_write_rate | code_init_rate;
        code_read <= code_read_rate;
        code_address <= code_sweep ? cycle_count + 8'd1 : {channel, 4'd0};
        code_write_data <= ({32{code_init_rate}} & bus_data[31:0])
                         | ({32{code_write_rate}} & filter_sum);
    end
end

// Power context port
wire power_sweep = sweep & ~sweep_end;
wire power_read_weights = cycle_next[POWER_READ_WEIGHTS];
wire power_read_signal_a = update_slot & cycle_next[POWER_READ_SIGNAL_A];
wire power_read_signal_b = update_slot & cycle_next[POWER_READ_SIGNAL_B];
wire power_read_noise_a = update_slot & cycle_next[POWER_READ_NOISE_A];
wire power_read_noise_b = update_slot & cycle_next[POWER_READ_NOISE_B];
wire power_write_signal_a = update_slot & cycle_next[POWER_WRITE_SIGNAL_A];
wire power_write_signal_b = update_slot & cycle_next[POWER_WRITE_SIGNAL_B];
wire power_write_noise_a = update_slot & cycle_next[POWER_WRITE_NOISE_A];
wire power_write_noise_b = update_slot & cycle_next[POWER_WRITE_NOISE_B];
wire power_write_weights = update_slot & cycle_next[POWER_WRITE_WEIGHTS];
wire power_init_signal_a = init_slot & cycle_next[POWER_INIT_SIGNAL_A];
wire power_init_noise_a = init_slot & cycle_next[POWER_INIT_NOISE_A];
wire power_init_signal_b = init_slot & cycle_next[POWER_INIT_SIGNAL_B];
wire power_init_noise_b = init_slot & cycle_next[POWER_INIT_NOISE_B];
wire power_init_weights = init_slot & cycle_next[POWER_INIT_WEIGHTS];

wire [15:0] power_uses = {
    power_sweep, power_read_weights, power_read_signal_a, power_read_signal_b,
    power_read_noise_a, power_read_noise_b, power_write_signal_a, power_write_signal_b,
    power_write_noise_a, power_write_noise_b, power_write_weights, power_init_signal_a,
    power_init_noise_a, power_init_signal_b, power_init_noise_b, power_init_weights
};
wire power_reads = power_read_weights | power_read_signal_a | power_read_signal_b | power_read_noise_a | power_read_noise_b;
wire power_average_writes = power_write_signal_a | power_write_signal_b | power_write_noise_a | power_write_noise_b;
wire power_writes = power_average_writes | power_write_weights | power_init_signal_a | power_init_noise_a
                  | power_init_signal_b | power_init_noise_b | power_init_weights;
wire [3:0] power_word = ({4{power_read_signal_a | power_write_signal_a | power_init_signal_a}} & POWER_SIGNAL_A)
                      | ({4{power_read_noise_a | power_write_noise_a | power_init_noise_a}} & POWER_NOISE_A)
                      | ({4{power_read_signal_b | power_write_signal_b | power_init_signal_b}} & POWER_SIGNAL_B)
                      | ({4{power_read_noise_b | power_write_noise_b | power_init_noise_b}} & POWER_NOISE_B)
                      | ({4{power_read_weights | power_write_weights | power_init_weights}} & POWER_WEIGHTS);
wire [3:0] power_channel = power_read_weights ? next_channel : channel;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        power_enable <= 1'b1;
        power_write <= 1'b1;
        power_read <= 1'b0;
        power_address <= 8'd0;
        power_write_data <= 32'd0;
    end else begin
        power_enable <= power_sweep | power_reads | power_writes;
        power_write <= power_sweep | power_writes;
        power_read <= power_reads;
        power_address <= power_sweep ? cycle_count + 8'd1 : {power_channel, power_word};
        power_write_data <= ({32{power_average_writes}} & {8'd0, average})
                          | ({32{power_write_weights}} & {quotient_a, quotient_b})
                          | ({32{power_init_weights}} & {WEIGHT_START, WEIGHT_START});
    end
end

// NCO bus
wire nco_frequency_a = update_slot & cycle_next[NCO_CYCLE_FREQUENCY_A];
wire nco_frequency_b = update_slot & cycle_next[NCO_CYCLE_FREQUENCY_B];
wire nco_prompt = update_slot & cycle_next[NCO_CYCLE_PROMPT];
wire nco_tags = update_slot & cycle_next[NCO_CYCLE_TAGS];
wire nco_weights = update_slot & cycle_next[NCO_CYCLE_WEIGHTS];
wire nco_code_rate = update_slot & cycle_next[NCO_CYCLE_CODE_RATE];
wire nco_phase = update_slot & cycle_next[NCO_CYCLE_PHASE];
wire nco_difference = update_slot & cycle_next[NCO_CYCLE_DIFFERENCE];
wire nco_commit = update_slot & cycle_next[NCO_CYCLE_COMMIT];
wire nco_tag_nco = update_slot & cycle_next[NCO_CYCLE_TAG_NCO];

wire [9:0] nco_uses = {
    nco_frequency_a, nco_frequency_b, nco_prompt, nco_tags, nco_weights,
    nco_code_rate, nco_phase, nco_difference, nco_commit, nco_tag_nco
};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        nco_sel <= {NUM_CHANNELS{1'b0}};
        nco_we <= 1'b0;
        nco_addr <= 4'd0;
        nco_data <= 32'd0;
    end else begin
        nco_sel <= channel_select & {NUM_CHANNELS{|nco_uses}};
        nco_we <= |nco_uses;
        nco_addr <= ({4{nco_frequency_a}} & NCO_FREQUENCY_A)
                  | ({4{nco_frequency_b}} & NCO_FREQUENCY_B)
                  | ({4{nco_code_rate}} & NCO_CODE_RATE)
                  | ({4{nco_prompt}} & NCO_PROMPT)
                  | ({4{nco_tags}} & NCO_TAGS)
                  | ({4{nco_tag_nco}} & NCO_TAG_NCO)
                  | ({4{nco_weights}} & NCO_WEIGHTS)
                  | ({4{nco_phase}} & NCO_PHASE)
                  | ({4{nco_difference}} & NCO_DIFFERENCE)
                  | ({4{nco_commit}} & NCO_COMMIT);
        nco_data <= filter_sum;
    end
end

// Each resource serves at most one request per cycle
wire [18:0] multiplier_uses = {
    update_slot & (slot_cycle == LOAD_ROTATE_I_PROMPT),
    update_slot & (slot_cycle == LOAD_ROTATE_Q_PROMPT),
    update_slot & (slot_cycle == LOAD_WEIGHT_I_PROMPT),
    update_slot & (slot_cycle == LOAD_WEIGHT_Q_PROMPT),
    update_slot & (slot_cycle == LOAD_PHASE_ERROR),
    update_slot & (slot_cycle == LOAD_SIGNAL_A),
    update_slot & (slot_cycle == LOAD_SIGNAL_B),
    update_slot & (slot_cycle == LOAD_ROTATE_I_EARLY),
    update_slot & (slot_cycle == LOAD_ROTATE_Q_EARLY),
    update_slot & (slot_cycle == LOAD_WEIGHT_I_EARLY),
    update_slot & (slot_cycle == LOAD_WEIGHT_Q_EARLY),
    update_slot & (slot_cycle == LOAD_NOISE_A),
    update_slot & (slot_cycle == LOAD_NOISE_B),
    update_slot & (slot_cycle == LOAD_ROTATE_I_LATE),
    update_slot & (slot_cycle == LOAD_ROTATE_Q_LATE),
    update_slot & (slot_cycle == LOAD_WEIGHT_I_LATE),
    update_slot & (slot_cycle == LOAD_WEIGHT_Q_LATE),
    update_slot & (slot_cycle == LOAD_PROMPT_SCALE),
    update_slot & (slot_cycle == LOAD_CODE_ERROR)
};
wire [3:0] divider_a_uses = {
    update_slot & (slot_cycle == AVERAGE_SIGNAL_A),
    update_slot & (slot_cycle == AVERAGE_NOISE_A),
    update_slot & (slot_cycle == PREPARE_DIVISOR_A),
    divide_step
};
wire [3:0] divider_b_uses = {
    update_slot & (slot_cycle == AVERAGE_SIGNAL_B),
    update_slot & (slot_cycle == AVERAGE_NOISE_B),
    update_slot & (slot_cycle == PREPARE_DIVISOR_B),
    divide_step
};
wire [3:0] dump_bus_uses = {read_prompt, read_early, read_late, read_record};
wire [14:0] filter_uses = {
    update_slot & (slot_cycle == FILTER_CARRIER),
    update_slot & (slot_cycle == FILTER_FREQUENCY_A),
    update_slot & (slot_cycle == FILTER_PHASE),
    update_slot & (slot_cycle == FILTER_DIFFERENCE),
    update_slot & (slot_cycle == FILTER_FREQUENCY_B),
    update_slot & (slot_cycle == FILTER_CODE_INTEGRATOR),
    update_slot & (slot_cycle == FILTER_CODE_RATE),
    update_slot & (slot_cycle == NCO_CYCLE_FREQUENCY_A - 5'd1),
    update_slot & (slot_cycle == NCO_CYCLE_PROMPT - 5'd1),
    update_slot & (slot_cycle == NCO_CYCLE_TAGS - 5'd1),
    update_slot & (slot_cycle == NCO_CYCLE_WEIGHTS - 5'd1),
    update_slot & (slot_cycle == NCO_CYCLE_DIFFERENCE - 5'd1),
    update_slot & (slot_cycle == NCO_CYCLE_COMMIT - 5'd1),
    update_slot & (slot_cycle == NCO_CYCLE_TAG_NCO - 5'd1),
    update_slot & (slot_cycle == NCO_CYCLE_PHASE - 5'd1)
};

// The checks start with the first clock edge after reset, so that a four-state
// simulation does not test the registers before they are reset
reg checking;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        checking <= 1'b0;
    end else begin
        checking <= 1'b1;
    end
end

always @(posedge clk) begin
    if (checking) begin
        assert ((multiplier_uses & (multiplier_uses - 19'd1)) == 19'd0);
        assert ((divider_a_uses & (divider_a_uses - 4'd1)) == 4'd0);
        assert ((divider_b_uses & (divider_b_uses - 4'd1)) == 4'd0);
        assert ((carrier_uses & (carrier_uses - 13'd1)) == 13'd0);
        assert ((code_uses & (code_uses - 4'd1)) == 4'd0);
        assert ((power_uses & (power_uses - 16'd1)) == 16'd0);
        assert ((dump_bus_uses & (dump_bus_uses - 4'd1)) == 4'd0);
        assert ((nco_uses & (nco_uses - 10'd1)) == 10'd0);
        assert ((filter_uses & (filter_uses - 15'd1)) == 15'd0);
    end
end

endmodule
