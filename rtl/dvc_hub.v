// Input registers, sample counter, core configuration and the broadcast to the channels
module dvc_hub (
    input  wire        clk,
    input  wire        rst_n,

    // north pins
    input  wire [3:0]  smp_a,
    input  wire [3:0]  smp_b,
    input  wire        epoch_strobe,

    // core register bus
    input  wire [11:2] reg_addr,
    input  wire [31:0] reg_wdata,
    input  wire        reg_write,
    input  wire        reg_read,
    output reg  [31:0] reg_rdata,

    // time and input stage
    output reg  [31:0] sample_count,
    output reg  [3:0]  in_smp_a,
    output reg  [3:0]  in_smp_b,
    output reg         strobe_s1,
    output reg         strobe_s2,

    // configuration
    output reg  [12:0] deskew_a,
    output reg  [12:0] deskew_b,
    output reg  [2:0]  dump_shift,
    output reg  [29:0] loop_gain,

    // deskew outputs
    input  wire [3:0]  out_smp_a,
    input  wire [3:0]  out_smp_b,
    input  wire        out_retime_a,
    input  wire        out_retime_b,
    input  wire [14:0] delta_a,
    input  wire [14:0] delta_b,
    input  wire        delta_valid_a,
    input  wire        delta_valid_b,

    // broadcast
    output reg  [3:0]  bc_smp_a,
    output reg  [3:0]  bc_smp_b,
    output reg         bc_retime_a,
    output reg         bc_retime_b,
    output reg  [31:0] bc_time,
    output reg         bc_delta_valid,
    output reg  [14:0] bc_delta_a,
    output reg  [14:0] bc_delta_b
);

    localparam [9:0] ADDR_DESKEW = 10'h010;
    localparam [9:0] ADDR_DSP_CONFIG = 10'h011;
    localparam [9:0] ADDR_LOOP_GAIN = 10'h012;
    localparam [9:0] ADDR_SAMPLE_COUNT = 10'h014;
    localparam [12:0] DESKEW_MAX = 13'd8184;

    reg [2:0] delta_delay;

    wire write_deskew = reg_write & (reg_addr == ADDR_DESKEW);
    wire write_dsp_config = reg_write & (reg_addr == ADDR_DSP_CONFIG);
    wire write_loop_gain = reg_write & (reg_addr == ADDR_LOOP_GAIN);
    wire [12:0] request_a = reg_wdata[12:0];
    wire [12:0] request_b = reg_wdata[28:16];

    // Input stage and time
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= 32'd0;
            in_smp_a <= 4'd0;
            in_smp_b <= 4'd0;
            strobe_s1 <= 1'b0;
            strobe_s2 <= 1'b0;
        end else begin
            sample_count <= sample_count + 32'd1;
            in_smp_a <= smp_a;
            in_smp_b <= smp_b;
            strobe_s1 <= epoch_strobe;
            strobe_s2 <= strobe_s1;
        end
    end

    // Configuration registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deskew_a <= 13'd0;
            deskew_b <= 13'd0;
            dump_shift <= 3'd0;
            loop_gain <= 30'd0;
        end else begin
            if (write_deskew) begin
                deskew_a <= (request_a > DESKEW_MAX) ? DESKEW_MAX : request_a;
                deskew_b <= (request_b > DESKEW_MAX) ? DESKEW_MAX : request_b;
            end
            if (write_dsp_config) begin
                dump_shift <= reg_wdata[2:0];
            end
            if (write_loop_gain) begin
                loop_gain <= reg_wdata[29:0];
            end
        end
    end

    // Register read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_rdata <= 32'd0;
        end else if (reg_read) begin
            case (reg_addr)
                ADDR_DESKEW: reg_rdata <= {3'd0, deskew_b, 3'd0, deskew_a};
                ADDR_DSP_CONFIG: reg_rdata <= {29'd0, dump_shift};
                ADDR_LOOP_GAIN: reg_rdata <= {2'd0, loop_gain};
                ADDR_SAMPLE_COUNT: reg_rdata <= sample_count;
                default: reg_rdata <= 32'd0;
            endcase
        end else begin
            reg_rdata <= 32'd0;
        end
    end

    // Broadcast, stage 16
    // bc_time starts at -16 so that it is the stream time of the broadcast sample.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bc_smp_a <= 4'd0;
            bc_smp_b <= 4'd0;
            bc_retime_a <= 1'b0;
            bc_retime_b <= 1'b0;
            bc_time <= 32'hffff_fff0;
        end else begin
            bc_smp_a <= out_smp_a;
            bc_smp_b <= out_smp_b;
            bc_retime_a <= out_retime_a;
            bc_retime_b <= out_retime_b;
            bc_time <= bc_time + 32'd1;
        end
    end

    // Deskew change to the channels
    // The deskews report a change in cycle s + 4; three more registers place the pulse in s + 8.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delta_delay <= 3'd0;
            bc_delta_valid <= 1'b0;
            bc_delta_a <= 15'd0;
            bc_delta_b <= 15'd0;
        end else begin
            delta_delay <= {delta_delay[1:0], delta_valid_a | delta_valid_b};
            bc_delta_valid <= delta_delay[2];
            if (delta_delay[2]) begin
                bc_delta_a <= delta_a;
                bc_delta_b <= delta_b;
            end
        end
    end

endmodule
