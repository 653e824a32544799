// The workload test fills the header queue from its first clock edge on, waits 200 cycles and then
// counts header accepts over 4,000 cycles. Its first header reaches hdr_valid one edge after that
// first edge, so the measured span is taken from the first edge that samples hdr_valid high.
module cidm_workload_window #(
  parameter int WARMUP = 200,
  parameter int SPAN = 4000
) (
  input logic clk,
  input logic hdr_valid,
  input logic hdr_ready
);
  longint  edges = 0;
  longint  first_valid = 0;
  longint  first = 0;
  longint  last = 0;
  longint  headers = 0;
  realtime previous_edge;
  realtime from_ns;
  realtime to_ns;
  bit      stop;

  // +window_stop ends the run at the end of the span
  initial stop = $test$plusargs("window_stop");

  always @(posedge clk) begin
    edges++;
    if (first_valid == 0 && hdr_valid) begin
      first_valid = edges;
      first = edges - 1 + WARMUP + 1;
      last = edges - 1 + WARMUP + SPAN;
    end
    if (first != 0 && edges >= first && edges <= last && hdr_valid && hdr_ready)
      headers++;

    // a quarter period after the edge, so that the window holds no edge at its bounds
    if (first != 0 && edges == first - 1)
      from_ns = $realtime + ($realtime - previous_edge) / 4.0;
    if (first != 0 && edges == last) begin
      to_ns = $realtime + ($realtime - previous_edge) / 4.0;
      if (stop) begin
        #(to_ns - $realtime);
        report();
        $finish;
      end
    end
    previous_edge = $realtime;
  end

  function automatic void report();
    if (first_valid == 0 || edges < last)
      $display("WINDOW ERROR no complete sustained span: %0d edges, first header at edge %0d", edges, first_valid);
    else
      $display("WINDOW edges %0d to %0d from_ns %0.4f to_ns %0.4f headers %0d first_header_edge %0d run_edges %0d",
               first, last, from_ns, to_ns, headers, first_valid, edges);
  endfunction

  final if (!stop) report();
endmodule

bind cid_matcher_tb cidm_workload_window u_workload_window (
  .clk       (clk),
  .hdr_valid (hdr_valid),
  .hdr_ready (hdr_ready)
);
