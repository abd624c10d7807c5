// Core side of the APB bridge. A request level from the APB side is synchronized,
// the held address and data are copied, and one reg_write or reg_read pulse goes out
// on the core register bus. The read data is sampled one cycle after the pulse, and
// the acknowledge then stays high until the request falls.
module dvc_bridge (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        request,
    input  wire [11:2] request_addr,
    input  wire [31:0] request_wdata,
    input  wire        request_write,
    output reg         acknowledge,
    output reg  [31:0] read_data,

    output reg  [11:2] reg_addr,
    output reg  [31:0] reg_wdata,
    output reg         reg_write,
    output reg         reg_read,
    input  wire [31:0] reg_rdata
);

    wire request_seen;
    reg  armed;
    reg  read_done;
    reg  write_done;

    // The synchronizer starts high after a core reset, and nothing is served until the
    // request has been seen low, so a request left over from before the reset is dropped.
    dvc_sync #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(request),
        .q(request_seen)
    );

    wire idle = !reg_write && !reg_read && !read_done && !write_done && !acknowledge;
    wire serve = request_seen && armed && idle;

    // Handshake. The acknowledge is raised only while the request is still seen, so a
    // request withdrawn by an APB reset leaves no acknowledge behind.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            reg_write <= 1'b0;
            reg_read <= 1'b0;
            read_done <= 1'b0;
            write_done <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            armed <= armed || !request_seen;
            reg_write <= serve && request_write;
            reg_read <= serve && !request_write;
            read_done <= reg_read;
            write_done <= reg_write;
            acknowledge <= request_seen && (acknowledge || read_done || write_done);
        end
    end

    // Bus copies of the held request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_addr <= 10'd0;
            reg_wdata <= 32'd0;
        end else if (serve) begin
            reg_addr <= request_addr;
            reg_wdata <= request_wdata;
        end
    end

    // Read data, held for the APB side until the next read
    always @(posedge clk) begin
        if (read_done) begin
            read_data <= reg_rdata;
        end
    end

endmodule
