module cidm_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst
);

    logic released;

    // rst_n is only sampled here, so its assertion takes effect two cycles later
    cidm_sync #(.WIDTH(1)) u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (released)
    );

    assign rst = ~released;

endmodule
