// Deskew buffer of one sample path
//
// We pack eight samples into a word, write it to the SRAM in the cycle its last sample reaches the
// packer register, and read each word once, D + 3 cycles after its write, into a read register that
// the unpacker takes apart lane by lane. The read pointer runs D + 3 cycles behind the output
// stream, so a new D (taken at every epoch strobe) only moves the pointer, and the move is placed on
// a lane-0 read of the new D. Until the buffer has been filled once after reset, samples from
// before the first written word leave the unpacker as zero.
module dvc_deskew (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  in_smp,
    input  wire        strobe_s2,
    input  wire [12:0] deskew,
    output reg  [3:0]  out_smp,
    output reg         out_retime,
    output reg  [14:0] delta,
    output reg         delta_valid
);

    // Packer and write port
    reg [3:0]  packer;
    reg [27:0] history;
    reg [13:0] write_count;
    reg        write_en;
    reg        filling;

    // Read port and unpacker
    reg [14:0] read_pointer;
    reg        read_en;
    reg [31:0] read_word;
    reg [2:0]  lane_1;
    reg [2:0]  lane_2;
    reg        blank_1;
    reg        blank_2;
    wire [31:0] read_data;

    // Deskew change
    reg [12:0] deskew_use;
    reg [12:0] deskew_next;
    reg        change_s3;
    reg        pending;
    reg [4:0]  hold_count;
    reg [2:0]  retime_delay;

    wire [9:0] write_addr = write_count[12:3];
    wire [9:0] read_addr = read_pointer[12:3];

    // The pointer jumps by -delta in the cycle before the first read of the new D, which must be a
    // lane-0 read, so the switch waits for (pointer - delta) mod 8 = 7.
    wire [2:0]  switch_lane = read_pointer[2:0] - delta[2:0];
    wire        switch_now = pending & (hold_count == 5'd0) & (switch_lane == 3'd7);
    wire [14:0] pointer_step = switch_now ? delta : 15'd0;
    wire [14:0] read_pointer_next = read_pointer + 15'd1 - pointer_step;

    // deskew_next is the D that a pending switch goes to, and equals deskew_use otherwise, so a
    // strobe that finds the same value again neither announces it nor restarts the wait. A new
    // value in the switch cycle is measured from the D that the switch puts in use.
    wire        change_s2 = strobe_s2 & (deskew != deskew_next);
    wire [12:0] deskew_settled = switch_now ? deskew_next : deskew_use;

    // Packer, write counter and fill flag
    // write_count is (S - 9) mod 2^14, so bits 12:3 address word k in cycle 8k + 9. Bit 13 first
    // turns to 1 with the second pass through the buffer, after which no sample can be negative.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packer <= 4'd0;
            history <= 28'd0;
            write_count <= 14'h3ff7;
            write_en <= 1'b0;
            filling <= 1'b1;
        end else begin
            packer <= in_smp;
            history <= {packer, history[27:4]};
            write_count <= write_count + 14'd1;
            write_en <= write_count[2:0] == 3'd7;
            if (write_count[13:12] == 2'b10) begin
                filling <= 1'b0;
            end
        end
    end

    // SRAM
    dvc_sram_2p_1024x32 u_ram (
        .clk(clk),
        .write_en(write_en),
        .write_addr(write_addr),
        .write_data({packer, history}),
        .read_en(read_en),
        .read_addr(read_addr),
        .read_data(read_data)
    );

    // Read pointer and unpacker
    // read_pointer is S - 12 - D, the sample index that leaves the unpacker three cycles later.
    // The macro holds its output between reads, so the read register loads every cycle and keeps
    // the slow clock-to-output path free of any select logic.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 15'h7ff4;
            read_en <= 1'b0;
            read_word <= 32'd0;
            lane_1 <= 3'd0;
            lane_2 <= 3'd0;
            blank_1 <= 1'b1;
            blank_2 <= 1'b1;
            out_smp <= 4'd0;
        end else begin
            read_pointer <= read_pointer_next;
            read_en <= read_pointer_next[2:0] == 3'd0;
            read_word <= read_data;
            lane_1 <= read_pointer[2:0];
            lane_2 <= lane_1;
            blank_1 <= filling & read_pointer[14];
            blank_2 <= blank_1;
            out_smp <= blank_2 ? 4'd0 : read_word[4 * lane_2 +: 4];
        end
    end

    // Deskew change
    // delta_valid is high in cycle s + 4 when D changes, and the switch comes no earlier than
    // cycle s + 36, four cycles ahead of the first retimed sample.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deskew_use <= 13'd0;
            deskew_next <= 13'd0;
            delta <= 15'd0;
            change_s3 <= 1'b0;
            delta_valid <= 1'b0;
            pending <= 1'b0;
            hold_count <= 5'd0;
            retime_delay <= 3'd0;
            out_retime <= 1'b0;
        end else begin
            if (change_s2) begin
                deskew_next <= deskew;
                delta <= {2'b00, deskew} - {2'b00, deskew_settled};
            end
            change_s3 <= change_s2;
            delta_valid <= change_s3 & (delta != 15'd0);

            if (change_s2) begin
                pending <= 1'b0;
            end else if (delta_valid) begin
                pending <= 1'b1;
            end else if (switch_now) begin
                pending <= 1'b0;
            end

            if (delta_valid) begin
                hold_count <= 5'd31;
            end else if (hold_count != 5'd0) begin
                hold_count <= hold_count - 5'd1;
            end

            if (switch_now) begin
                deskew_use <= deskew_next;
            end
            retime_delay <= {retime_delay[1:0], switch_now};
            out_retime <= retime_delay[2];
        end
    end

    // Port conflict check
    // The case equality lets unknown enables before the first reset pass.
    always @(posedge clk) begin
        if ((write_en && read_en) === 1'b1) begin
            assert (write_addr != read_addr);
        end
    end

endmodule
