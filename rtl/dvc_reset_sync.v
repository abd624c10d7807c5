// Reset synchronizer: asserted asynchronously, released on the second clock edge
module dvc_reset_sync (
    input  wire clk,
    input  wire test_mode,
    input  wire async_rst_n,
    output wire rst_n
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Scan test drives every reset straight from the pin
    assign rst_n = test_mode ? async_rst_n : second_stage;

endmodule
