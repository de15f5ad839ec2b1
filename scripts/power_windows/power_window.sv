// Bound into the bench. The pixel handshake is read at the falling edge, where it already shows what the
// next rising edge takes, so the dump starts and stops half a cycle before the first and after the last
// edge of the window.
module power_window;
  string  window = "";
  string  dump_file = "";
  int     frame = 5;
  int     skip = 64;

  int     frames_started = 0;
  int     frame_pixels = 0;
  bit     open = 1'b0;
  bit     closed = 1'b0;
  longint first_cycle = 0;
  longint cycles = 0;
  longint pixel_cycles = 0;

  wire pixel_next = hdr_to_sdr_tb.s_pix_tvalid && hdr_to_sdr_tb.s_pix_tready;
  wire start_next = pixel_next && hdr_to_sdr_tb.s_pix_tuser;

  initial begin
    void'($value$plusargs("power_window=%s", window));
    void'($value$plusargs("power_vcd=%s", dump_file));
    void'($value$plusargs("power_frame=%d", frame));
    void'($value$plusargs("power_skip=%d", skip));
    if (window != "active" && window != "gap" && window != "workload") begin
      $display("WINDOW FAIL unknown window '%s', expected active, gap or workload", window);
      $finish;
    end
    if (dump_file == "") begin
      $display("WINDOW FAIL no +power_vcd file");
      $finish;
    end
    $dumpfile(dump_file);
    if (window == "workload") begin
      open = 1'b1;
      $dumpvars;
    end
  end

  // which rising edges belong to the window
  function automatic bit window_edge();
    case (window)
      // frame N from its pixel number skip on, while every edge takes a pixel
      "active":
        return pixel_next && frames_started == frame && frame_pixels >= skip;
      // s_pix_tready low after frame N-1 started and before frame N starts
      "gap":
        return !hdr_to_sdr_tb.s_pix_tready && hdr_to_sdr_tb.rst_n && frames_started == frame - 1 && frame >= 2;
      default:
        return 1'b1;
    endcase
  endfunction

  always @(negedge hdr_to_sdr_tb.clk) begin
    bit in_window;

    if (start_next) begin
      frames_started++;
      frame_pixels = 0;
    end
    in_window = window_edge();
    if (pixel_next)
      frame_pixels++;

    if (!closed && window != "workload") begin
      if (!open && in_window) begin
        open = 1'b1;
        first_cycle = hdr_to_sdr_tb.cycle;
        $dumpvars;
      end else if (open && !in_window) begin
        report();
        $dumpflush;
        $finish;
      end
    end

    if (open && !closed) begin
      cycles++;
      if (pixel_next)
        pixel_cycles++;
    end
  end

  task automatic report();
    if (!closed) begin
      closed = 1'b1;
      $display("WINDOW %s frame %0d from cycle %0d, %0d cycles, %0d with a pixel taken", window, frame, first_cycle,
               cycles, pixel_cycles);
    end
  endtask

  final
    if (window == "workload" || open)
      report();
endmodule

bind hdr_to_sdr_tb power_window u_power_window();
