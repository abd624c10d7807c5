// Malvern-DVC two-path diversity combiner and correlator

// Channel count from a define, since sign-off passes defines to every tool and never parameters
`ifndef DVC_NUM_CHANNELS
`define DVC_NUM_CHANNELS 6
`endif

module malvern_dvc #(
    parameter NUM_CHANNELS = `DVC_NUM_CHANNELS
) (
    input  wire        core_clk,
    input  wire [3:0]  smp_a,
    input  wire [3:0]  smp_b,
    input  wire        epoch_strobe,
    input  wire        core_rst_n,

    input  wire        apb_clk,
    input  wire        apb_rst_n,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output wire        irq,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Chains are stitched after synthesis
    assign scan_out = 8'd0;

    // Resets
    wire core_rst_sync_n;
    wire apb_rst_sync_n;

    dvc_reset_sync u_core_reset (
        .clk(core_clk),
        .test_mode(test_mode),
        .async_rst_n(core_rst_n),
        .rst_n(core_rst_sync_n)
    );

    dvc_reset_sync u_apb_reset (
        .clk(apb_clk),
        .test_mode(test_mode),
        .async_rst_n(apb_rst_n),
        .rst_n(apb_rst_sync_n)
    );

    // Core register bus
    wire [11:2] reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_write;
    wire        reg_read;
    wire [31:0] hub_rdata;
    wire [31:0] measure_rdata;
    reg  [31:0] reg_rdata;

    // Sample and strobe path
    wire [31:0] sample_count;
    wire [3:0]  in_smp_a;
    wire [3:0]  in_smp_b;
    wire        strobe_s2;
    wire [12:0] deskew_a;
    wire [12:0] deskew_b;
    wire [2:0]  dump_shift;
    wire [29:0] loop_gain;
    wire [3:0]  out_smp_a;
    wire [3:0]  out_smp_b;
    wire        out_retime_a;
    wire        out_retime_b;
    wire [14:0] delta_a;
    wire [14:0] delta_b;
    wire        delta_valid_a;
    wire        delta_valid_b;
    wire [3:0]  bc_smp_a;
    wire [3:0]  bc_smp_b;
    wire        bc_retime_a;
    wire        bc_retime_b;
    wire [31:0] bc_time;
    wire        bc_delta_valid;
    wire [14:0] bc_delta_a;
    wire [14:0] bc_delta_b;
    wire        snapshot;

    // Dump, NCO and record buses
    wire [NUM_CHANNELS-1:0] bus_sel;
    wire [4:0]              bus_word;
    wire [NUM_CHANNELS-1:0] dump_ack;
    wire [NUM_CHANNELS-1:0] init_ack;
    reg  [95:0]             bus_data;
    wire [NUM_CHANNELS-1:0] nco_sel;
    wire                    nco_we;
    wire [3:0]              nco_addr;
    wire [31:0]             nco_data;
    wire [NUM_CHANNELS-1:0] ch_running;
    wire [NUM_CHANNELS-1:0] ch_dump_pending;
    wire [NUM_CHANNELS-1:0] ch_init_pending;
    wire [NUM_CHANNELS-1:0] record_due;
    wire                    rec_valid;
    wire [3:0]              rec_channel;
    wire [3:0]              rec_word;
    wire [31:0]             rec_data;

    // Measurement buffer hand-over and read port
    wire [1:0]  bank_ready;
    wire [1:0]  bank_ack;
    wire        meas_rd_en;
    wire [8:0]  meas_rd_addr;
    wire [31:0] meas_rd_data;

    dvc_hub u_hub (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .smp_a(smp_a),
        .smp_b(smp_b),
        .epoch_strobe(epoch_strobe),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_write(reg_write),
        .reg_read(reg_read),
        .reg_rdata(hub_rdata),
        .sample_count(sample_count),
        .in_smp_a(in_smp_a),
        .in_smp_b(in_smp_b),
        .strobe_s1(),
        .strobe_s2(strobe_s2),
        .deskew_a(deskew_a),
        .deskew_b(deskew_b),
        .dump_shift(dump_shift),
        .loop_gain(loop_gain),
        .out_smp_a(out_smp_a),
        .out_smp_b(out_smp_b),
        .out_retime_a(out_retime_a),
        .out_retime_b(out_retime_b),
        .delta_a(delta_a),
        .delta_b(delta_b),
        .delta_valid_a(delta_valid_a),
        .delta_valid_b(delta_valid_b),
        .bc_smp_a(bc_smp_a),
        .bc_smp_b(bc_smp_b),
        .bc_retime_a(bc_retime_a),
        .bc_retime_b(bc_retime_b),
        .bc_time(bc_time),
        .bc_delta_valid(bc_delta_valid),
        .bc_delta_a(bc_delta_a),
        .bc_delta_b(bc_delta_b)
    );

    dvc_deskew u_deskew_a (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .in_smp(in_smp_a),
        .strobe_s2(strobe_s2),
        .deskew(deskew_a),
        .out_smp(out_smp_a),
        .out_retime(out_retime_a),
        .delta(delta_a),
        .delta_valid(delta_valid_a)
    );

    dvc_deskew u_deskew_b (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .in_smp(in_smp_b),
        .strobe_s2(strobe_s2),
        .deskew(deskew_b),
        .out_smp(out_smp_b),
        .out_retime(out_retime_b),
        .delta(delta_b),
        .delta_valid(delta_valid_b)
    );

    // Channels
    wire [32*NUM_CHANNELS-1:0] channel_rdata;
    wire [96*NUM_CHANNELS-1:0] channel_bus_data;

    genvar channel;
    generate
        for (channel = 0; channel < NUM_CHANNELS; channel = channel + 1) begin : g_ch
            dvc_channel #(
                .CHANNEL_INDEX(channel)
            ) u_ch (
                .clk(core_clk),
                .rst_n(core_rst_sync_n),
                .scan_en(scan_en),
                .reg_addr(reg_addr),
                .reg_wdata(reg_wdata),
                .reg_write(reg_write),
                .reg_read(reg_read),
                .reg_rdata(channel_rdata[32*channel +: 32]),
                .bc_smp_a(bc_smp_a),
                .bc_smp_b(bc_smp_b),
                .bc_retime_a(bc_retime_a),
                .bc_retime_b(bc_retime_b),
                .bc_time(bc_time),
                .bc_delta_valid(bc_delta_valid),
                .bc_delta_a(bc_delta_a),
                .bc_delta_b(bc_delta_b),
                .snapshot(snapshot),
                .bus_sel(bus_sel[channel]),
                .bus_word(bus_word),
                .dump_ack(dump_ack[channel]),
                .init_ack(init_ack[channel]),
                .bus_data(channel_bus_data[96*channel +: 96]),
                .nco_sel(nco_sel[channel]),
                .nco_we(nco_we),
                .nco_addr(nco_addr),
                .nco_data(nco_data),
                .running(ch_running[channel]),
                .dump_pending(ch_dump_pending[channel]),
                .init_pending(ch_init_pending[channel])
            );
        end
    endgenerate

    // Read data and dump data, OR of every source
    integer index;

    always @(*) begin
        reg_rdata = hub_rdata | measure_rdata;
        bus_data = 96'd0;
        for (index = 0; index < NUM_CHANNELS; index = index + 1) begin
            reg_rdata = reg_rdata | channel_rdata[32*index +: 32];
            bus_data = bus_data | channel_bus_data[96*index +: 96];
        end
    end

    dvc_loop #(
        .NUM_CHANNELS(NUM_CHANNELS)
    ) u_loop (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .sample_count(sample_count[15:0]),
        .dump_shift(dump_shift),
        .loop_gain(loop_gain),
        .ch_running(ch_running),
        .ch_dump_pending(ch_dump_pending),
        .ch_init_pending(ch_init_pending),
        .record_due(record_due),
        .bus_sel(bus_sel),
        .bus_word(bus_word),
        .dump_ack(dump_ack),
        .init_ack(init_ack),
        .bus_data(bus_data),
        .nco_sel(nco_sel),
        .nco_we(nco_we),
        .nco_addr(nco_addr),
        .nco_data(nco_data),
        .rec_valid(rec_valid),
        .rec_channel(rec_channel),
        .rec_word(rec_word),
        .rec_data(rec_data)
    );

    dvc_measure #(
        .NUM_CHANNELS(NUM_CHANNELS)
    ) u_measure (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .test_mode(test_mode),
        .apb_clk(apb_clk),
        .apb_rst_n(apb_rst_sync_n),
        .strobe_s2(strobe_s2),
        .sample_count(sample_count),
        .deskew_a(deskew_a),
        .deskew_b(deskew_b),
        .ch_running(ch_running),
        .snapshot(snapshot),
        .record_due(record_due),
        .rec_valid(rec_valid),
        .rec_channel(rec_channel),
        .rec_word(rec_word),
        .rec_data(rec_data),
        .reg_addr(reg_addr),
        .reg_read(reg_read),
        .reg_rdata(measure_rdata),
        .bank_ready(bank_ready),
        .bank_ack(bank_ack),
        .meas_rd_en(meas_rd_en),
        .meas_rd_addr(meas_rd_addr),
        .meas_rd_data(meas_rd_data)
    );

    dvc_apb #(
        .NUM_CHANNELS(NUM_CHANNELS)
    ) u_apb (
        .clk(apb_clk),
        .rst_n(apb_rst_sync_n),
        .test_mode(test_mode),
        .apb_psel(apb_psel),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr[11:2]),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .irq(irq),
        .core_clk(core_clk),
        .core_rst_n(core_rst_sync_n),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_write(reg_write),
        .reg_read(reg_read),
        .reg_rdata(reg_rdata),
        .bank_ready(bank_ready),
        .bank_ack(bank_ack),
        .meas_rd_en(meas_rd_en),
        .meas_rd_addr(meas_rd_addr),
        .meas_rd_data(meas_rd_data)
    );

endmodule
