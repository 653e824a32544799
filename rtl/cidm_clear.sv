module cidm_clear (
  input  logic       clk,
  input  logic       rst,

  input  logic       clear_request,
  input  logic       header_idle,
  input  logic       learn_idle,

  output logic       clear_busy,
  output logic       block,
  output logic       clear_write,
  output logic [7:0] clear_row,
  output logic       store_clear
);

  // Two cycles for a learn request taken on the edge that raised block to
  // show up in learn_idle, and three for the last row write to reach the
  // macro.
  localparam logic [1:0] SETTLE_CYCLES = 2'd2;
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  assign block = clear_busy;

  logic       waiting;
  logic       draining;
  logic [1:0] countdown;

  // the clear after reset starts with the first cycle out of reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b1;
      waiting <= 1'b0;
      clear_write <= 1'b1;
      draining <= 1'b0;
      clear_row <= '0;
      countdown <= '0;
      store_clear <= 1'b0;
    end else begin
      store_clear <= 1'b0;

      if (!clear_busy && clear_request) begin
        clear_busy <= 1'b1;
        waiting <= 1'b1;
        countdown <= SETTLE_CYCLES;
      end

      if (waiting) begin
        if (countdown != '0) begin
          countdown <= countdown - 2'd1;
        end else if (header_idle && learn_idle) begin
          waiting <= 1'b0;
          clear_write <= 1'b1;
          clear_row <= '0;
          store_clear <= 1'b1;
        end
      end

      if (clear_write) begin
        clear_row <= clear_row + 8'd1;
        if (clear_row == 8'd255) begin
          clear_write <= 1'b0;
          draining <= 1'b1;
          countdown <= DRAIN_CYCLES;
        end
      end

      if (draining) begin
        if (countdown != '0) begin
          countdown <= countdown - 2'd1;
        end else begin
          draining <= 1'b0;
          clear_busy <= 1'b0;
        end
      end
    end
  end

endmodule
