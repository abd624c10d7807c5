// Correlator channel
//
// The channel mixes both deskewed sample streams with its own carrier NCOs, multiplies them by the
// early, prompt and late taps of one C/A code and accumulates the 12 products over each code
// epoch. At the end of an epoch the sums move to the dump registers, where the loop processor
// reads them over the dump bus before it writes new NCO words and status over the NCO bus.
// Control, seed and status registers run on core_clk. The datapath runs on the channel's gated
// clock, which is on from the start command until the dump that completes a stop.
module dvc_channel #(
    parameter integer CHANNEL_INDEX = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // core register bus
    input  wire [11:2] reg_addr,
    input  wire [31:0] reg_wdata,
    input  wire        reg_write,
    input  wire        reg_read,
    output reg  [31:0] reg_rdata,

    // sample broadcast
    input  wire [3:0]  bc_smp_a,
    input  wire [3:0]  bc_smp_b,
    input  wire        bc_retime_a,
    input  wire        bc_retime_b,
    input  wire [31:0] bc_time,
    input  wire        bc_delta_valid,
    input  wire [14:0] bc_delta_a,
    input  wire [14:0] bc_delta_b,
    input  wire        snapshot,

    // dump bus
    input  wire        bus_sel,
    input  wire [4:0]  bus_word,
    input  wire        dump_ack,
    input  wire        init_ack,
    output reg  [95:0] bus_data,

    // NCO bus
    input  wire        nco_sel,
    input  wire        nco_we,
    input  wire [3:0]  nco_addr,
    input  wire [31:0] nco_data,

    // flags to the loop processor
    output reg         running,
    output reg         dump_pending,
    output reg         init_pending
);

    localparam [6:0] WINDOW = 7'd8 + CHANNEL_INDEX[6:0];
    localparam [9:0] LAST_CHIP = 10'd1022;

    // Control and configuration, core_clk
    reg        clock_on;
    reg        armed;
    reg        stop_pending;
    reg [4:0]  prn;
    reg [31:0] carrier_seed;
    reg [31:0] code_rate_seed;
    reg [31:0] code_phase_seed;
    reg [31:0] start_count;

    // Status, core_clk
    reg [31:0] status_prompt;
    reg [31:0] status_tags;
    reg [15:0] tag_nco;
    reg [31:0] status_weights;
    reg [31:0] status_phase;
    reg [31:0] status_frequency;
    reg        status_hold;
    reg [15:0] update_count;

    // Sample pipeline, gated clock
    reg [3:0]  sample_a;
    reg [3:0]  sample_b;
    reg        retime_17;
    reg        restart_17;
    reg        dump_17;
    reg [23:0] mix;
    reg        tap_early;
    reg        tap_prompt;
    reg        tap_late;
    reg        retime_18;
    reg        restart_18;
    reg        dump_18;
    reg [71:0] products;
    reg        retime_19;
    reg        restart_19;
    reg        dump_19;
    reg [287:0] sums;
    reg        sums_retime;
    reg [287:0] dumps;
    reg        dump_retime;

    // NCOs, gated clock
    reg [31:0] phase_a;
    reg [4:0]  prn_use;
    reg [31:0] phase_b;
    reg [31:0] freq_a;
    reg [31:0] freq_b;
    reg [31:0] code_phase;
    reg [31:0] code_rate;
    reg [9:0]  chip_count;
    reg [15:0] epoch_count;
    reg        step_valid;
    reg [14:0] code_shift;
    reg        shift_hold;
    reg        shift_double;
    reg [31:0] code_step;
    reg        step_carry;

    // Snapshot, gated clock
    reg [31:0] snap_code_phase;
    reg [9:0]  snap_chip_count;
    reg [15:0] snap_epoch_count;
    reg [31:0] snap_phase_a;
    reg [31:0] snap_phase_b;

    // NCO bus input and shadows, gated clock
    reg        nco_write;
    reg [3:0]  nco_field;
    reg [31:0] nco_word;
    reg [31:0] shadow_freq_a;
    reg [31:0] shadow_freq_b;
    reg [31:0] shadow_code_rate;

    wire gclk;
    wire chip_previous;
    wire chip_current;
    wire chip_next;
    wire [31:0] product_a;
    wire [31:0] product_b;

    // Register window decode
    wire in_window = reg_addr[11:5] == WINDOW;
    wire [2:0] offset = reg_addr[4:2];
    wire write_window = reg_write & in_window;
    wire write_ctrl = write_window & (offset == 3'd0);
    wire start_command = write_ctrl & reg_wdata[0];
    wire stop_command = write_ctrl & reg_wdata[1];

    // Run control
    // A stop on an armed channel that has not started cancels it at once, as there is no epoch to
    // finish.
    wire cancel = stop_command & armed;
    wire start_hit = armed & (bc_time == start_count);
    wire dump_event = dump_19 & running;
    wire stop_now = dump_event & stop_pending;

    // NCO bus decode
    wire nco_store = nco_write & running;
    wire commit = nco_store & (nco_field == 4'd15);

    // Code shift after a change of path A's deskew
    // The count K moves one step toward 0 in every cycle and takes delta A with the retimed sample.
    // Its sign is registered a cycle ahead, and the flags of both outcomes are formed before the
    // late retime flag picks one. We need no running term, because a stopped channel has no clock
    // and a start clears K.
    wire shift_add = bc_retime_a;
    wire [14:0] shift_plain = code_shift + {{14{shift_hold}}, shift_hold | shift_double};
    wire [14:0] shift_moved = shift_plain + bc_delta_a;
    wire hold_plain = ~shift_plain[14] & (shift_plain != 15'd0);
    wire hold_moved = ~shift_moved[14] & (shift_moved != 15'd0);
    wire [14:0] code_shift_next = shift_add ? shift_moved : shift_plain;
    wire shift_hold_next = shift_add ? hold_moved : hold_plain;
    wire shift_double_next = shift_add ? shift_moved[14] : shift_plain[14];

    // Code NCO step of the next cycle, 0, G or 2G
    // The step is a register, so the shift adds no logic in front of the code phase adder, which
    // drives the generator and the chip counters and is among the longest paths of the channel.
    // With G of 2^31 or more a doubled step always carries, and the bit shifted out of 2G stands for
    // that carry. A second chip boundary in one cycle is not taken.
    wire [31:0] rate_next = commit ? shadow_code_rate : code_rate;
    wire step_plain_next = ~shift_hold_next & ~shift_double_next;
    wire [31:0] step_next = ({32{step_plain_next}} & rate_next) | ({32{shift_double_next}} & {rate_next[30:0], 1'b0});

    // Code NCO
    // We form the carry out of bit 31 by hand, so that the forced carry of a doubled step enters
    // with the early generate term and not behind the carry chain.
    wire [31:0] code_low = {1'b0, code_phase[30:0]} + {1'b0, code_step[30:0]};
    wire code_carry = code_low[31];
    wire [31:0] code_sum = {code_phase[31] ^ code_step[31] ^ code_carry, code_low[30:0]};
    wire code_generate = (code_phase[31] & code_step[31]) | step_carry;
    wire chip_edge = code_generate | ((code_phase[31] ^ code_step[31]) & code_carry);
    wire epoch_edge = chip_edge & (chip_count == LAST_CHIP);

    // Carrier NCOs with the deskew step
    // The stepped sum adds -delta * F as one's complement plus a carry-in. Both sums are formed
    // from local registers, so the retime flag, which arrives late from the hub, only selects
    // between them in front of the phase register.
    wire step_apply_a = bc_retime_a & step_valid;
    wire step_apply_b = bc_retime_b & step_valid;
    wire [31:0] phase_plain_a = phase_a + freq_a;
    wire [31:0] phase_plain_b = phase_b + freq_b;
    wire [31:0] step_a = ~product_a;
    wire [31:0] step_b = ~product_b;
    wire [31:0] step_sum_a = phase_a ^ freq_a ^ step_a;
    wire [30:0] step_carry_a = (phase_a[30:0] & freq_a[30:0]) | (step_a[30:0] & (phase_a[30:0] | freq_a[30:0]));
    wire [31:0] step_sum_b = phase_b ^ freq_b ^ step_b;
    wire [30:0] step_carry_b = (phase_b[30:0] & freq_b[30:0]) | (step_b[30:0] & (phase_b[30:0] | freq_b[30:0]));
    wire [31:0] phase_stepped_a = step_sum_a + {step_carry_a, 1'b1};
    wire [31:0] phase_stepped_b = step_sum_b + {step_carry_b, 1'b1};
    wire [31:0] phase_a_next = step_apply_a ? phase_stepped_a : phase_plain_a;
    wire [31:0] phase_b_next = step_apply_b ? phase_stepped_b : phase_plain_b;

    // Code taps of the sample in the input register
    wire early = code_phase[31] ? chip_next : chip_current;
    wire late = code_phase[31] ? chip_current : chip_previous;

    // Record words
    wire [31:0] record_control = {running, dump_retime, status_hold, 8'd0, prn_use, update_count};
    wire [31:0] record_counters = {snap_epoch_count, 6'd0, snap_chip_count};
    wire [31:0] record_nco_tag = {update_count, tag_nco};
    wire [95:0] dump_prompt = dumps[287:192];
    wire [95:0] dump_early = dumps[191:96];
    wire [95:0] dump_late = dumps[95:0];
    wire [31:0] record_prompt_a = {dump_prompt[95:80], dump_prompt[71:56]};
    wire [31:0] record_prompt_b = {dump_prompt[47:32], dump_prompt[23:8]};

    // A mixed value is kept as a 5-bit word w and a carry bit c that stand for w + c, so a negation
    // is a bitwise inversion of both and the accumulator takes c as its carry-in.
    function [11:0] carrier_mix;
        input [3:0] sample;
        input [2:0] octant;
        reg [4:0] single;
        reg [4:0] double;
        reg       cos_double;
        reg       cos_negative;
        reg       sin_positive;
        begin
            single = {sample[3], sample};
            double = {sample, 1'b0};
            cos_double = octant[1] == octant[0];
            cos_negative = octant[2] ^ octant[1];
            sin_positive = ~octant[2];
            carrier_mix[11:7] = (cos_double ? double : single) ^ {5{cos_negative}};
            carrier_mix[6] = cos_negative;
            carrier_mix[5:1] = (cos_double ? single : double) ^ {5{sin_positive}};
            carrier_mix[0] = sin_positive;
        end
    endfunction

    function [23:0] accumulate;
        input [23:0] sum;
        input [5:0]  term;
        input        restart;
        reg [23:0] base;
        begin
            base = restart ? 24'd0 : sum;
            accumulate = base + {{19{term[5]}}, term[5:1]} + {23'd0, term[0]};
        end
    endfunction

    // The gate stays open while the core reset is held, so that the registers behind it are also
    // clocked in reset. A simulation that starts with the reset already low has no reset edge.
    reg reset_clocking;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_clocking <= 1'b1;
        end else begin
            reset_clocking <= 1'b0;
        end
    end

    // Clock gate
    dvc_clock_gate u_clock_gate (
        .clk(clk),
        .gate(clock_on | reset_clocking),
        .scan_enable(scan_en),
        .gclk(gclk)
    );

    // Run state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clock_on <= 1'b0;
            armed <= 1'b0;
            running <= 1'b0;
            stop_pending <= 1'b0;
        end else if (start_command) begin
            clock_on <= 1'b1;
            armed <= 1'b1;
            running <= 1'b0;
            stop_pending <= 1'b0;
        end else if (cancel) begin
            clock_on <= 1'b0;
            armed <= 1'b0;
        end else if (start_hit) begin
            armed <= 1'b0;
            running <= 1'b1;
        end else if (stop_now) begin
            clock_on <= 1'b0;
            running <= 1'b0;
            stop_pending <= 1'b0;
        end else if (stop_command & running) begin
            stop_pending <= 1'b1;
        end
    end

    // Loop processor flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_pending <= 1'b0;
            init_pending <= 1'b0;
        end else begin
            if (start_command) begin
                dump_pending <= 1'b0;
            end else if (dump_event) begin
                dump_pending <= 1'b1;
            end else if (dump_ack) begin
                dump_pending <= 1'b0;
            end

            if (start_command) begin
                init_pending <= 1'b1;
            end else if (init_ack) begin
                init_pending <= 1'b0;
            end
        end
    end

    // Seed registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prn <= 5'd0;
            carrier_seed <= 32'd0;
            code_rate_seed <= 32'd0;
            code_phase_seed <= 32'd0;
            start_count <= 32'd0;
        end else if (write_window) begin
            case (offset)
                3'd1: prn <= reg_wdata[4:0];
                3'd2: carrier_seed <= reg_wdata;
                3'd3: code_rate_seed <= reg_wdata;
                3'd4: code_phase_seed <= reg_wdata;
                3'd5: start_count <= reg_wdata;
                default: ;
            endcase
        end
    end

    // Register read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_rdata <= 32'd0;
        end else if (reg_read & in_window) begin
            case (offset)
                3'd0: reg_rdata <= {28'd0, stop_pending, running, armed, clock_on};
                3'd1: reg_rdata <= {27'd0, prn};
                3'd2: reg_rdata <= carrier_seed;
                3'd3: reg_rdata <= code_rate_seed;
                3'd4: reg_rdata <= code_phase_seed;
                3'd5: reg_rdata <= start_count;
                default: reg_rdata <= 32'd0;
            endcase
        end else begin
            reg_rdata <= 32'd0;
        end
    end

    // Status words
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_prompt <= 32'd0;
            status_tags <= 32'd0;
            tag_nco <= 16'd0;
            status_weights <= 32'd0;
            status_phase <= 32'd0;
            status_frequency <= 32'd0;
            status_hold <= 1'b0;
            update_count <= 16'd0;
        end else if (start_command) begin
            status_prompt <= 32'd0;
            status_tags <= 32'd0;
            tag_nco <= 16'd0;
            status_weights <= 32'd0;
            status_phase <= 32'd0;
            status_frequency <= 32'd0;
            status_hold <= 1'b0;
            update_count <= 16'd0;
        end else if (nco_store) begin
            case (nco_field)
                4'd3: status_prompt <= nco_word;
                4'd4: status_tags <= nco_word;
                4'd5: begin
                    tag_nco <= nco_word[15:0];
                    status_hold <= nco_word[16];
                end
                4'd6: status_weights <= nco_word;
                4'd7: status_phase <= nco_word;
                4'd8: status_frequency <= nco_word;
                4'd15: update_count <= update_count + 16'd1;
                default: ;
            endcase
        end
    end

    // NCO bus input register and shadows
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            nco_write <= 1'b0;
            nco_field <= 4'd0;
            nco_word <= 32'd0;
            shadow_freq_a <= 32'd0;
            shadow_freq_b <= 32'd0;
            shadow_code_rate <= 32'd0;
        end else begin
            nco_write <= nco_we & nco_sel;
            nco_field <= nco_addr;
            nco_word <= nco_data;
            if (nco_store) begin
                case (nco_field)
                    4'd0: shadow_freq_a <= nco_word;
                    4'd1: shadow_freq_b <= nco_word;
                    4'd2: shadow_code_rate <= nco_word;
                    default: ;
                endcase
            end
        end
    end

    // NCOs and code counters
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            phase_a <= 32'd0;
            phase_b <= 32'd0;
            freq_a <= 32'd0;
            freq_b <= 32'd0;
            code_phase <= 32'd0;
            code_rate <= 32'd0;
            chip_count <= 10'd0;
            epoch_count <= 16'd0;
            prn_use <= 5'd0;
        end else if (start_hit) begin
            phase_a <= 32'd0;
            phase_b <= 32'd0;
            freq_a <= carrier_seed;
            freq_b <= carrier_seed;
            code_phase <= code_phase_seed;
            code_rate <= code_rate_seed;
            chip_count <= 10'd0;
            epoch_count <= 16'd0;
            prn_use <= prn;
        end else begin
            phase_a <= phase_a_next;
            phase_b <= phase_b_next;
            code_phase <= code_sum;
            if (commit) begin
                freq_a <= shadow_freq_a;
                freq_b <= shadow_freq_b;
                code_rate <= shadow_code_rate;
            end
            if (epoch_edge) begin
                chip_count <= 10'd0;
                epoch_count <= epoch_count + 16'd1;
            end else if (chip_edge) begin
                chip_count <= chip_count + 10'd1;
            end
        end
    end

    // C/A generator
    // The generator starts from a fixed state, so the PRN register is needed only from the cycle
    // after the start, and a running channel keeps the code it was started with.
    dvc_ca_generator u_ca_generator (
        .clk(gclk),
        .rst_n(rst_n),
        .prn(prn_use),
        .load(start_hit),
        .advance(chip_edge),
        .chip_previous(chip_previous),
        .chip_current(chip_current),
        .chip_next(chip_next)
    );

    // Deskew phase step
    // Only channels running when the change is announced in cycle s + 8 take the step.
    dvc_phase_step u_phase_step (
        .clk(gclk),
        .rst_n(rst_n),
        .load(bc_delta_valid),
        .freq_a(freq_a),
        .freq_b(freq_b),
        .delta_a(bc_delta_a),
        .delta_b(bc_delta_b),
        .product_a(product_a),
        .product_b(product_b)
    );

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
        end else if (bc_delta_valid) begin
            step_valid <= running;
        end
    end

    // Code shift count and code NCO step
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            code_shift <= 15'd0;
            shift_hold <= 1'b0;
            shift_double <= 1'b0;
            code_step <= 32'd0;
            step_carry <= 1'b0;
        end else if (start_hit) begin
            code_shift <= 15'd0;
            shift_hold <= 1'b0;
            shift_double <= 1'b0;
            code_step <= code_rate_seed;
            step_carry <= 1'b0;
        end else begin
            code_shift <= code_shift_next;
            shift_hold <= shift_hold_next;
            shift_double <= shift_double_next;
            code_step <= step_next;
            step_carry <= shift_double_next & rate_next[31];
        end
    end

    // Input register (stage 17), carrier mix (18) and code mix (19)
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            sample_a <= 4'd0;
            sample_b <= 4'd0;
            retime_17 <= 1'b0;
            restart_17 <= 1'b0;
            dump_17 <= 1'b0;
            mix <= 24'd0;
            tap_early <= 1'b0;
            tap_prompt <= 1'b0;
            tap_late <= 1'b0;
            retime_18 <= 1'b0;
            restart_18 <= 1'b0;
            dump_18 <= 1'b0;
            products <= 72'd0;
            retime_19 <= 1'b0;
            restart_19 <= 1'b0;
            dump_19 <= 1'b0;
        end else begin
            sample_a <= bc_smp_a;
            sample_b <= bc_smp_b;
            retime_17 <= bc_retime_a | bc_retime_b;
            restart_17 <= start_hit | (running & epoch_edge);
            dump_17 <= running & epoch_edge;

            mix <= {carrier_mix(sample_a, phase_a[31:29]), carrier_mix(sample_b, phase_b[31:29])};
            tap_early <= early;
            tap_prompt <= chip_current;
            tap_late <= late;
            retime_18 <= retime_17 | shift_hold | shift_double;
            restart_18 <= restart_17;
            dump_18 <= dump_17;

            products <= {mix ^ {24{tap_prompt}}, mix ^ {24{tap_early}}, mix ^ {24{tap_late}}};
            retime_19 <= retime_18;
            restart_19 <= restart_18;
            dump_19 <= dump_18;
        end
    end

    // Accumulators (stage 20) and dump registers
    integer k;
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            sums <= 288'd0;
            sums_retime <= 1'b0;
            dumps <= 288'd0;
            dump_retime <= 1'b0;
        end else begin
            for (k = 0; k < 12; k = k + 1) begin
                sums[24 * k +: 24] <= accumulate(sums[24 * k +: 24], products[6 * k +: 6], restart_19);
            end
            sums_retime <= (sums_retime & ~restart_19) | retime_19;
            if (dump_19) begin
                dumps <= sums;
                dump_retime <= sums_retime;
            end
        end
    end

    // Snapshot
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            snap_code_phase <= 32'd0;
            snap_chip_count <= 10'd0;
            snap_epoch_count <= 16'd0;
            snap_phase_a <= 32'd0;
            snap_phase_b <= 32'd0;
        end else if (snapshot & running) begin
            snap_code_phase <= code_phase;
            snap_chip_count <= chip_count;
            snap_epoch_count <= epoch_count;
            snap_phase_a <= phase_a;
            snap_phase_b <= phase_b;
        end
    end

    // Dump bus, registered here and again at the loop processor. The prompt word
    // carries the seeds instead while an init is pending.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_data <= 96'd0;
        end else if (!bus_sel) begin
            bus_data <= 96'd0;
        end else begin
            case (bus_word)
                5'd0: bus_data <= init_pending ? {32'd0, carrier_seed, code_rate_seed} : dump_prompt;
                5'd1: bus_data <= dump_early;
                5'd2: bus_data <= dump_late;
                5'd16: bus_data <= {64'd0, record_control};
                5'd17: bus_data <= {64'd0, snap_code_phase};
                5'd18: bus_data <= {64'd0, record_counters};
                5'd19: bus_data <= {64'd0, snap_phase_a};
                5'd20: bus_data <= {64'd0, snap_phase_b};
                5'd21: bus_data <= {64'd0, freq_a};
                5'd22: bus_data <= {64'd0, freq_b};
                5'd23: bus_data <= {64'd0, code_rate};
                5'd24: bus_data <= {64'd0, status_prompt};
                5'd25: bus_data <= {64'd0, status_tags};
                5'd26: bus_data <= {64'd0, record_nco_tag};
                5'd27: bus_data <= {64'd0, status_weights};
                5'd28: bus_data <= {64'd0, record_prompt_a};
                5'd29: bus_data <= {64'd0, record_prompt_b};
                5'd30: bus_data <= {64'd0, status_phase};
                5'd31: bus_data <= {64'd0, status_frequency};
                default: bus_data <= 96'd0;
            endcase
        end
    end

endmodule
