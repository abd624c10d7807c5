// Reset-and-run stimulus of the four-state simulation
`timescale 1ns/1ps

`ifndef SIM4_ID
`define SIM4_ID 32'h4456_4301
`endif

module malvern_dvc_sim4;

    localparam [31:0] ID_VALUE = `SIM4_ID;
    localparam [31:0] LOOP_GAINS = {7'd0, 5'd31, 5'd23, 5'd11, 5'd16, 5'd12};
    localparam [31:0] CODE_RATE = 32'hF000_0000;
    localparam integer APB_WAIT_LIMIT = 64;
    localparam integer REPORT_LIMIT = 10;

    // Clocks, with the APB edges offset from the core edges
    reg core_clk = 1'b0;
    reg apb_clk = 1'b0;

    always #4.8875 core_clk = !core_clk;

    initial begin
        #3.1;
        forever #10.0 apb_clk = !apb_clk;
    end

    // Pins
    reg         core_rst_n = 1'bx;
    reg         apb_rst_n = 1'bx;
    reg  [3:0]  smp_a = 4'd0;
    reg  [3:0]  smp_b = 4'd0;
    reg         epoch_strobe = 1'b0;
    reg         apb_psel = 1'b0;
    reg         apb_penable = 1'b0;
    reg         apb_pwrite = 1'b0;
    reg  [11:0] apb_paddr = 12'd0;
    reg  [31:0] apb_pwdata = 32'd0;
    reg  [7:0]  scan_in = 8'd0;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire        irq;
    wire [7:0]  scan_out;

    malvern_dvc dut (
        .core_clk(core_clk),
        .smp_a(smp_a),
        .smp_b(smp_b),
        .epoch_strobe(epoch_strobe),
        .core_rst_n(core_rst_n),
        .apb_clk(apb_clk),
        .apb_rst_n(apb_rst_n),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .irq(irq),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Samples and idle scan inputs from a 32-bit LFSR
    reg [31:0] lfsr = 32'h1;

    always @(posedge core_clk) begin
        lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        smp_a <= #1 lfsr[3:0];
        smp_b <= #1 lfsr[7:4];
        scan_in <= #1 lfsr[15:8];
    end

    // Unknown outputs, sampled half a cycle after the edge that drives them
    reg     checking = 1'b0;
    integer unknowns = 0;
    integer apb_checks = 0;
    integer core_checks = 0;
    integer failures = 0;

    always @(negedge apb_clk) begin
        if (checking) begin
            apb_checks = apb_checks + 1;
            if (^{apb_pready, apb_pslverr, irq} === 1'bx || (apb_pready !== 1'b0 && ^apb_prdata === 1'bx)) begin
                unknowns = unknowns + 1;
                if (unknowns <= REPORT_LIMIT) begin
                    $display("%t: unknown APB output: pready %b pslverr %b irq %b prdata %h",
                             $realtime, apb_pready, apb_pslverr, irq, apb_prdata);
                end
            end
        end
    end

    always @(negedge core_clk) begin
        if (checking) begin
            core_checks = core_checks + 1;
            if (^scan_out === 1'bx) begin
                unknowns = unknowns + 1;
                if (unknowns <= REPORT_LIMIT) begin
                    $display("%t: unknown scan_out %b", $realtime, scan_out);
                end
            end
        end
    end

    // Run summary
    task finish_run;
        begin
            $display("sim4: %0d unknown samples in %0d APB and %0d core_clk checks, %0d stimulus failures",
                     unknowns, apb_checks, core_checks, failures);
            if (unknowns || failures || !apb_checks || !core_checks) begin
                $fatal(1, "sim4: FAIL");
            end
            $display("sim4: PASS");
            $finish;
        end
    endtask

    task fail(input [8*64-1:0] message);
        begin
            failures = failures + 1;
            $display("%t: %0s", $realtime, message);
            finish_run;
        end
    endtask

    // APB3 requester: inputs change 1 ns after the rising edge, pready is taken at the falling edge
    reg [31:0] read_data;
    reg        read_error;

    task apb_access(input write, input [11:0] address, input [31:0] write_data);
        integer waited;
        begin
            @(posedge apb_clk);
            #1;
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = write;
            apb_paddr = address;
            apb_pwdata = write_data;
            @(posedge apb_clk);
            #1;
            apb_penable = 1'b1;
            waited = 0;
            @(negedge apb_clk);
            while (apb_pready !== 1'b1) begin
                waited = waited + 1;
                if (waited > APB_WAIT_LIMIT) begin
                    fail("no apb_pready within the wait limit");
                end
                @(negedge apb_clk);
            end
            read_data = apb_prdata;
            read_error = apb_pslverr;
            @(posedge apb_clk);
            #1;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            apb_pwrite = 1'b0;
        end
    endtask

    task apb_read(input [11:0] address);
        apb_access(1'b0, address, 32'd0);
    endtask

    task apb_write(input [11:0] address, input [31:0] data);
        apb_access(1'b1, address, data);
    endtask

    // Core side out of reset: the core-in-reset flag of GSTATUS clears
    task wait_core_running;
        integer polls;
        begin
            polls = 0;
            apb_read(12'h004);
            while (read_data[0] !== 1'b0) begin
                polls = polls + 1;
                if (polls > 50) begin
                    fail("the core-in-reset flag stays set");
                end
                apb_read(12'h004);
            end
        end
    endtask

    integer channels;
    integer channel;
    integer word;
    reg [31:0] sample_count;

    // Every core register, then an unmapped address and both unowned banks
    task read_registers;
        begin
            for (word = 12'h040; word <= 12'h050; word = word + 4) begin
                apb_read(word);
            end
            for (channel = 0; channel < channels; channel = channel + 1) begin
                for (word = 0; word < 6; word = word + 1) begin
                    apb_read(12'h100 + 32 * channel + 4 * word);
                end
            end
            apb_read(12'h7F0);
            if (read_error !== 1'b1) begin
                fail("an unmapped read ended without apb_pslverr");
            end
            apb_read(12'h800);
            apb_read(12'hC00);
        end
    endtask

    // One epoch: a strobe, the record of the bank handed to software, and its release
    integer updates = 0;

    task epoch;
        integer waited;
        reg [1:0] owned;
        reg [8:0] running;
        begin
            @(posedge core_clk);
            #1 epoch_strobe = 1'b1;
            @(posedge core_clk);
            #1 epoch_strobe = 1'b0;
            waited = 0;
            while (irq !== 1'b1) begin
                waited = waited + 1;
                if (waited > 2000) begin
                    fail("no interrupt after the epoch strobe");
                end
                @(negedge apb_clk);
            end
            apb_read(12'h004);
            owned = read_data[9:8];
            if (owned !== 2'b01 && owned !== 2'b10) begin
                fail("GSTATUS shows no single bank owned by software");
            end
            for (word = 0; word < 16 * (channels + 1); word = word + 1) begin
                apb_read((owned[1] ? 12'hC00 : 12'h800) + 4 * word);
                if (read_error !== 1'b0) begin
                    fail("a read of the owned bank ended with apb_pslverr");
                end
                if (word == 4) begin
                    running = read_data[24:16];
                end
                if (word >= 16 && word % 16 == 0 && read_data[15:0] > updates) begin
                    updates = read_data[15:0];
                end
            end
            apb_write(12'h00C, {30'd0, owned});
            $display("%t: record of bank %0d read, running channels %b, most updates %0d",
                     $realtime, owned[1], running, updates);
        end
    endtask

    // Stimulus
    initial begin
        // Both resets applied before the first clock edge and held with the clocks running,
        // the APB one released first
        $timeformat(-9, 3, " ns", 12);
        #1;
        core_rst_n = 1'b0;
        apb_rst_n = 1'b0;
        #25;
        checking = 1'b1;
        #250;
        apb_rst_n = 1'b1;
        #37;
        core_rst_n = 1'b1;

        // Identity, channel count and set-up
        apb_read(12'h000);
        if (read_data !== ID_VALUE) begin
            fail("ID does not read the design's own value");
        end
        wait_core_running;
        channels = `DVC_NUM_CHANNELS;
        if (read_data[19:16] !== channels) begin
            $display("%t: GSTATUS gives %0d channels, DVC_NUM_CHANNELS %0d", $realtime, read_data[19:16], channels);
            fail("GSTATUS gives another channel count than the build");
        end
        apb_write(12'h008, 32'd1);
        apb_write(12'h048, LOOP_GAINS);
        apb_write(12'h040, {3'd0, 13'd100, 3'd0, 13'd40});
        read_registers;

        // Start every channel on a fast code rate, so that it dumps within about 1,100 cycles
        for (channel = 0; channel < channels; channel = channel + 1) begin
            apb_read(12'h050);
            sample_count = read_data;
            apb_write(12'h104 + 32 * channel, channel);
            apb_write(12'h108 + 32 * channel, 32'h0100_0000 * (channel + 1));
            apb_write(12'h10C + 32 * channel, CODE_RATE);
            apb_write(12'h110 + 32 * channel, 32'd0);
            apb_write(12'h114 + 32 * channel, sample_count + 32'd600);
            apb_write(12'h100 + 32 * channel, 32'd1);
        end

        // Epochs while the channels dump and the loop processor updates them
        repeat (3) begin
            epoch;
            #8000;
        end
        if (updates == 0) begin
            fail("no channel was updated by the loop processor");
        end
        read_registers;

        // Core reset alone, in the middle of APB traffic
        fork
            begin
                #45;
                core_rst_n = 1'b0;
                #60;
                core_rst_n = 1'b1;
            end
            repeat (8) apb_read(12'h004);
        join
        wait_core_running;
        read_registers;
        epoch;

        // APB reset alone
        #13;
        apb_rst_n = 1'b0;
        #45;
        apb_rst_n = 1'b1;
        apb_read(12'h000);
        apb_write(12'h008, 32'd1);
        read_registers;
        epoch;

        finish_run;
    end

    // Watchdog
    initial begin
        #400000;
        fail("the stimulus did not finish within 400 us");
    end

endmodule
