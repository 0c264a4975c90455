// ============================================================================
// crossing_hold_tb.sv : hold checks on the unsynchronized crossings
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Window counts
// ============================================================================

package crossing_hold;
  int marker_windows = 0;
  int terms_windows  = 0;
  int terms_reads    = 0;
endpackage

// ============================================================================
// Marker figures into core_clk
// ============================================================================

// marker_ts and marker_refused are written on smp_clk at the accepted marker.
// They must not move from the core_clk edge that loads the marker word into
// the FIFO head up to and including the edge at which the sequencer takes
// them (its accept). The word can stay at the head after that until it is
// popped, and those cycles are not checked.
module marker_hold_check (
  input logic        clk,
  input logic        rst_n,
  input logic        smp_rst_n,
  input logic        fifo_valid,
  input logic        fifo_marker,
  input logic        fifo_pop,
  input logic        accept,
  input logic [39:0] marker_ts,
  input logic [7:0]  marker_refused
);

  logic [47:0] last_figures = '0;
  logic        taken        = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || !smp_rst_n) begin
      taken <= 1'b0;
    end else begin
      if (fifo_valid && fifo_marker && !taken) begin
        marker_hold : assert ({marker_ts, marker_refused} == last_figures)
          else $error("marker_ts, marker_refused moved from %010h, %0d to %010h, %0d with the marker word at the FIFO head",
                      last_figures[47:8], last_figures[7:0], marker_ts, marker_refused);
        if (accept) begin
          taken <= 1'b1;
          crossing_hold::marker_windows++;
        end
      end
      if (fifo_pop || !(fifo_valid && fifo_marker)) begin
        taken <= 1'b0;
      end
    end
    last_figures <= {marker_ts, marker_refused};
  end

endmodule

// ============================================================================
// Frame length terms into smp_clk
// ============================================================================

// frame_rest and frame_more are written on core_clk from frame_words. The
// write side takes them at the smp_clk edge that accepts a marker, which can
// be any edge with armed_s high, so they must not move from the edge at which
// armed_s rises to the last edge at which it is high.
module frame_terms_hold_check (
  input logic        smp_clk,
  input logic        smp_rst_n,
  input logic        core_rst_n,
  input logic        armed_s,
  input logic        accept,
  input logic [19:0] frame_rest,
  input logic        frame_more
);

  logic [20:0] last_terms = '0;
  logic        window     = 1'b0;

  always @(posedge smp_clk) begin
    if (!smp_rst_n || !core_rst_n) begin
      window <= 1'b0;
    end else if (armed_s) begin
      frame_terms_hold : assert ({frame_rest, frame_more} == last_terms)
        else $error("frame_rest, frame_more moved from %0d, %0d to %0d, %0d with armed_s high",
                    last_terms[20:1], last_terms[0], frame_rest, frame_more);
      if (!window) begin
        crossing_hold::terms_windows++;
      end
      if (accept) begin
        crossing_hold::terms_reads++;
      end
      window <= 1'b1;
    end else begin
      window <= 1'b0;
    end
    last_terms <= {frame_rest, frame_more};
  end

endmodule

bind frame_ctrl  marker_hold_check      u_marker_hold (.*);
bind sample_fifo frame_terms_hold_check u_terms_hold  (.*);

// ============================================================================
// Bench and report
// ============================================================================

module crossing_hold_tb;

  bimini_cir_tb bench ();

  // Each record that the bench accepted had its marker figures taken in a
  // window, and its marker read the frame length terms in one. Fewer windows
  // than records means that a checker lost its signals.
  final begin
    int accepted;
    accepted = 0;
    foreach (bench.markers[i]) begin
      if (bench.markers[i].accepted == bench.ACCEPTED) accepted++;
    end
    $display("HOLD records %0d", accepted);
    $display("HOLD marker_figures windows %0d", crossing_hold::marker_windows);
    $display("HOLD frame_terms windows %0d reads %0d", crossing_hold::terms_windows, crossing_hold::terms_reads);
    if (crossing_hold::marker_windows < accepted || crossing_hold::terms_reads < accepted) begin
      $display("HOLD FAIL fewer checked windows than accepted records");
    end
  end

endmodule
