module power_window_probe (
  input clk,
  input window_on
);

  // times of the first clk edge of the sustained window of test=workload and of the first edge after it
  realtime start_ns = 0.0;
  realtime end_ns = 0.0;
  longint edges = 0;

  always @(posedge clk) begin
    if (window_on) begin
      if (edges == 0)
        start_ns = $realtime;
      edges++;
    end else if (edges > 0 && end_ns == 0.0) begin
      end_ns = $realtime;
    end
  end

  final
    $display("POWER WINDOW from_ns %0.3f to_ns %0.3f edges %0d", start_ns, end_ns, edges);

endmodule

bind bpu_tb power_window_probe window_probe (.clk(clk), .window_on(window_on));
