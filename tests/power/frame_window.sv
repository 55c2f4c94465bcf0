// ------------------------------------------------------------------
// frame_window.sv : the workload's frame span, for steady-state power
// ------------------------------------------------------------------

module frame_window;

  realtime first_beat = -1.0;
  realtime frame_done = -1.0;

  always @(posedge fulmar_tb.clk) begin
    if (first_beat < 0.0 && fulmar_tb.pix_tvalid === 1'b1 && fulmar_tb.pix_tready === 1'b1) begin
      first_beat = $realtime;
    end
  end

  always @(posedge fulmar_tb.irq) begin
    if (first_beat >= 0.0 && frame_done < 0.0) begin
      frame_done = $realtime;
    end
  end

  final begin
    $display("FRAME WINDOW from_ns %0.3f to_ns %0.3f end_ns %0.3f", first_beat, frame_done, $realtime);
  end

endmodule
