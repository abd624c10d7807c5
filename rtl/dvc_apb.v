// APB3 completer. Local registers and the measurement banks answer with one wait
// state, core registers go through a four-phase request and acknowledge to the bridge
// on core_clk. The core-in-reset flag is the core reset synchronized to apb_clk, and
// while it is set every access except ID and GSTATUS ends with an error, so a transfer
// is never left waiting on a core that has dropped it.
module dvc_apb #(
    parameter NUM_CHANNELS = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        apb_psel,
    input  wire        apb_pwrite,
    input  wire [11:2] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,
    output reg         irq,

    input  wire        core_clk,
    input  wire        core_rst_n,
    output wire [11:2] reg_addr,
    output wire [31:0] reg_wdata,
    output wire        reg_write,
    output wire        reg_read,
    input  wire [31:0] reg_rdata,

    input  wire [1:0]  bank_ready,
    output reg  [1:0]  bank_ack,
    output reg         meas_rd_en,
    output reg  [8:0]  meas_rd_addr,
    input  wire [31:0] meas_rd_data
);

    localparam [31:0] ID_VALUE = 32'h4456_4301;
    localparam [3:0] CHANNEL_COUNT = NUM_CHANNELS[3:0];
    localparam [6:0] CHANNEL_FIRST = 7'd8;
    localparam [6:0] CHANNEL_END = 7'd8 + NUM_CHANNELS[6:0];

    // Core-in-reset flag. u_core_flag is cleared asynchronously by the core reset and
    // released two edges after it ends, so a short core reset is still held across an
    // edge. That level is read by u_core_flag_sync and, as a reset, by request_core, and
    // only the synchronized flag reaches the logic, so every register sees a core reset at
    // the same edge. The second synchronizer has no reset and carries the core's state
    // through an APB reset.
    wire core_running_async;
    wire core_running;

    dvc_reset_sync u_core_flag (
        .clk(clk),
        .test_mode(test_mode),
        .async_rst_n(core_rst_n),
        .rst_n(core_running_async)
    );

    dvc_sync #(
        .WIDTH(1)
    ) u_core_flag_sync (
        .clk(clk),
        .rst_n(1'b1),
        .d(core_running_async),
        .q(core_running)
    );

    // Handshake levels from core_clk
    wire        acknowledge;
    wire [31:0] read_data;
    wire        acknowledge_seen;
    wire [1:0]  ready_seen;

    // Taken as high after an APB reset, so that an acknowledge still pending from
    // before the reset can not be mistaken for the answer to a new request.
    dvc_sync #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_acknowledge_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(acknowledge),
        .q(acknowledge_seen)
    );

    dvc_sync #(
        .WIDTH(2)
    ) u_ready_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(bank_ready),
        .q(ready_seen)
    );

    // Address decode
    wire [6:0] window = apb_paddr[11:5];
    wire is_id = apb_paddr == 10'h000;
    wire is_status = apb_paddr == 10'h001;
    wire is_irq_enable = apb_paddr == 10'h002;
    wire is_release = apb_paddr == 10'h003;
    wire is_common = apb_paddr >= 10'h010 && apb_paddr <= 10'h014;
    wire is_channel = window >= CHANNEL_FIRST && window < CHANNEL_END && apb_paddr[4:2] <= 3'd5;
    wire is_core = is_common || is_channel;
    wire is_bank = apb_paddr[11];

    // Transfer state
    reg local_pending;
    reg local_blocked;
    reg bridge_pending;
    reg request;
    reg irq_enable;

    wire [1:0] owned = ready_seen & ~bank_ack & {2{core_running}};
    wire start = apb_psel && !local_pending && !bridge_pending && !apb_pready;
    wire bridge_start = start && is_core && core_running;
    wire launch = (bridge_start || bridge_pending) && !request && !acknowledge_seen && core_running;
    wire bridge_answered = request && acknowledge_seen;
    wire bridge_finish = bridge_pending && (!core_running || bridge_answered);
    wire local_write = local_pending && apb_pwrite && core_running && !local_blocked;

    // Local response: ID and GSTATUS answer whatever the flag, every other local access
    // ends with an error while it is set.
    wire [31:0] status = {12'd0, CHANNEL_COUNT, 6'd0, owned, 7'd0, !core_running};
    reg  [31:0] local_data;
    reg         local_error;

    always @(*) begin
        local_data = 32'd0;
        if (is_id) begin
            local_data = ID_VALUE;
        end else if (is_status) begin
            local_data = status;
        end else if (is_irq_enable) begin
            local_data = {31'd0, irq_enable};
        end else if (is_bank) begin
            local_data = meas_rd_data & {32{meas_rd_en}};
        end
    end

    always @(*) begin
        local_error = 1'b0;
        if (is_id || is_status) begin
            local_error = 1'b0;
        end else if (!core_running || local_blocked) begin
            local_error = 1'b1;
        end else if (is_bank) begin
            local_error = apb_pwrite ? !owned[apb_paddr[10]] : !meas_rd_en;
        end else if (!is_irq_enable && !is_release) begin
            local_error = 1'b1;
        end
    end

    // Transfer sequencing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            local_pending <= 1'b0;
            local_blocked <= 1'b0;
            bridge_pending <= 1'b0;
            request <= 1'b0;
        end else begin
            local_pending <= start && !bridge_start;
            local_blocked <= start && !core_running;
            if (bridge_start) begin
                bridge_pending <= 1'b1;
            end else if (bridge_finish) begin
                bridge_pending <= 1'b0;
            end
            if (launch) begin
                request <= 1'b1;
            end else if (!bridge_pending || !core_running || acknowledge_seen) begin
                request <= 1'b0;
            end
        end
    end

    // Completer outputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
        end else begin
            apb_pready <= local_pending || bridge_finish;
            apb_pslverr <= local_pending ? local_error : bridge_finish && !(bridge_answered && core_running);
            if (local_pending) begin
                apb_prdata <= local_data;
            end else if (bridge_finish) begin
                apb_prdata <= bridge_answered && !apb_pwrite ? read_data : 32'd0;
            end
        end
    end

    // Copy of the request for the core. The flag reaches the logic two edges after a core reset
    // starts, and a request launched in between would be served by a core that has already left
    // a short reset, while the APB side ends the transfer with an error. The copy is held low from
    // the start of the core reset until the unsynchronized flag releases, by which time the
    // synchronized flag has ended the transfer and dropped the request.
    wire request_core_rst_n = rst_n & core_running_async;
    reg  request_core;

    always @(posedge clk or negedge request_core_rst_n) begin
        if (!request_core_rst_n) begin
            request_core <= 1'b0;
        end else if (launch) begin
            request_core <= 1'b1;
        end else if (!bridge_pending || !core_running || acknowledge_seen) begin
            request_core <= 1'b0;
        end
    end

    // Bridge request, held until the acknowledge falls and never reset
    reg [11:2] bridge_addr;
    reg [31:0] bridge_wdata;
    reg        bridge_write;

    always @(posedge clk) begin
        if (launch) begin
            bridge_addr <= apb_paddr;
            bridge_wdata <= apb_pwdata;
            bridge_write <= apb_pwrite;
        end
    end

    dvc_bridge u_bridge (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .request(request_core),
        .request_addr(bridge_addr),
        .request_wdata(bridge_wdata),
        .request_write(bridge_write),
        .acknowledge(acknowledge),
        .read_data(read_data),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_write(reg_write),
        .reg_read(reg_read),
        .reg_rdata(reg_rdata)
    );

    // Local registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable <= 1'b0;
        end else if (local_write && is_irq_enable) begin
            irq_enable <= apb_pwdata[0];
        end
    end

    // Bank ownership, one four-phase hand-over per bank. BANK_RELEASE is taken at the
    // start of its transfer so that the core sees the bank free within 8 core cycles
    // of the completion.
    wire release_start = start && apb_pwrite && is_release && core_running;

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    bank_ack[bank] <= 1'b0;
                end else if (!ready_seen[bank]) begin
                    bank_ack[bank] <= 1'b0;
                end else if (release_start && apb_pwdata[bank]) begin
                    bank_ack[bank] <= 1'b1;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_enable && owned != 2'b00;
        end
    end

    // Bank read, sampled by the macro at the falling edge of this cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meas_rd_en <= 1'b0;
            meas_rd_addr <= 9'd0;
        end else begin
            meas_rd_en <= start && is_bank && !apb_pwrite && owned[apb_paddr[10]];
            if (start && is_bank) begin
                meas_rd_addr <= apb_paddr[10:2];
            end
        end
    end

endmodule
