// cycles on which a bank's SRAM has ce_in high, over the whole run and over the workload's measured
// span; the running count is kept per edge so that the span can be cut out at the end
module cidm_bank_busy (
  input logic clk,
  input logic access_valid
);
  longint edges = 0;
  longint busy = 0;
  longint busy_after [$];

  always @(posedge clk) begin
    edges++;
    busy += longint'(access_valid);
    busy_after.push_back(busy);
  end

  final begin
    longint first;
    longint last;
    first = cid_matcher_tb.u_workload_window.first;
    last = cid_matcher_tb.u_workload_window.last;
    if (first == 0 || last > edges)
      $display("BUSY ERROR %m no complete sustained span");
    else
      $display("BUSY %m run %0d of %0d span %0d of %0d", busy, edges,
               busy_after[last - 1] - busy_after[first - 2], last - first + 1);
  end
endmodule

bind cidm_bank cidm_bank_busy u_bank_busy (
  .clk          (clk),
  .access_valid (access_valid)
);
