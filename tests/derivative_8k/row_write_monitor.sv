// Bound into the router by make derivative-bench alone, since the bench that sign-off
// builds must not reach inside the design. It counts only within the bench's part named by
// +meet_part (row_write of the conflict run by default), and a passing run prints nothing
// at its end, because the run's last line must stay the bench's own verdict.
module row_write_monitor #(
  parameter int HEADERS = 4
) (
  input logic                    clk,
  input logic                    rst,
  input logic [HEADERS-1:0][7:0] header_wants,
  input logic                    learn_request_valid,
  input logic                    learn_request_write,
  input logic [2:0]              learn_request_bank
);

  string      part = "row_write";
  bit         part_required = 1'b0;
  bit         part_seen = 1'b0;
  bit         part_reported = 1'b0;
  int         meets_grant = 0;
  int         meets_busy = 0;
  logic [7:0] granted = '0;
  logic [7:0] wanted;

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "lookup";
    if ($value$plusargs("meet_part=%s", part))
      part_required = 1'b1;
    else
      part_required = (test == "conflict");
  end

  // banks wanted by the held headers and the arriving one
  always_comb begin
    wanted = '0;
    for (int h = 0; h < HEADERS; h++)
      wanted = wanted | header_wants[h];
  end

  // a probe waiting for a bank at a learn write's grant, and in the cycle after
  always @(posedge clk) begin
    granted <= '0;
    if (cid_matcher_tb.test_part == part) begin
      part_seen <= 1'b1;
      if ((granted & wanted) != 0)
        meets_busy <= meets_busy + 1;
      if (!rst && learn_request_valid && learn_request_write) begin
        granted[learn_request_bank] <= 1'b1;
        if (wanted[learn_request_bank])
          meets_grant <= meets_grant + 1;
      end
    end else if (part_seen && !part_reported) begin
      part_reported <= 1'b1;
      $display("row write monitor: probes in %s met %0d learn write grants and %0d cycles after one",
               part, meets_grant, meets_busy);
    end
  end

  final begin
    if (part_required && !part_seen)
      $display("BENCH FAIL: the bench never ran its part %s, which must make probes meet learn writes", part);
    else if (part_seen && (meets_grant == 0 || meets_busy == 0))
      $display("BENCH FAIL: no probe of the row met both cycles of a learn write in %s (%0d at the grant, %0d after)",
               part, meets_grant, meets_busy);
  end

endmodule

bind cidm_router row_write_monitor #(.HEADERS(HEADERS)) u_row_write_monitor (
  .clk                 (clk),
  .rst                 (rst),
  .header_wants        (header_wants),
  .learn_request_valid (learn_request_valid),
  .learn_request_write (learn_request_write),
  .learn_request_bank  (learn_request_bank)
);
