`timescale 1ns/1ps

// high and low phases of one clock in the netlist, connected by hierarchical reference
module clock_pulse_probe_gate #(
  parameter string NAME = "",
  parameter real LIMIT = 6.29
) (
  input logic clock,
  input logic enable,
  input logic reference
);

  localparam real TIME_STEP = 0.001;
  localparam int REPORTED = 10;

  realtime last_edge = -1;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  real reference_high = 1.0e9;
  real reference_low = 1.0e9;
  real checked_high = 1.0e9;
  real checked_low = 1.0e9;
  int reference_phases = 0;
  int checked_phases = 0;
  int short_phases = 0;
  int unknown_phases = 0;

  // a phase counts once the probe is enabled at its start
  bit counting = 0;
  bit learning = 0;

  // The cells and the tree stretch one phase of a running clock and shorten the
  // other, so the phases seen while reference is high set how far below the
  // limit a later phase may end.
  function automatic real limit_for(bit high);
    real running;
    running = high ? reference_high : reference_low;
    return running < LIMIT ? running : LIMIT;
  endfunction

  always @(clock) begin
    real width;
    bit high;
    width = $realtime - last_edge;
    high = clock === 1'b0;
    if (counting && last_edge >= 0) begin
      if (clock !== 1'b0 && clock !== 1'b1) begin
        unknown_phases++;
        if (unknown_phases <= REPORTED)
          $display("FAIL %s: clock unknown (%0.3f ns)", NAME, $realtime);
      end else begin
        if (high && width < shortest_high)
          shortest_high = width;
        if (!high && width < shortest_low)
          shortest_low = width;
        if (learning) begin
          reference_phases++;
          if (high && width < reference_high)
            reference_high = width;
          if (!high && width < reference_low)
            reference_low = width;
        end else begin
          checked_phases++;
          if (high && width < checked_high)
            checked_high = width;
          if (!high && width < checked_low)
            checked_low = width;
          if (width < limit_for(high) - TIME_STEP / 2.0) begin
            short_phases++;
            if (short_phases <= REPORTED)
              $display("FAIL %s: %s phase of %0.3f ns, limit %0.3f ns (%0.3f ns)", NAME, high ? "high" : "low", width,
                       limit_for(high), $realtime);
          end
        end
      end
    end
    counting = enable;
    learning = reference;
    last_edge = $realtime;
  end

  function automatic int failures();
    return short_phases + unknown_phases + (reference_phases == 0) + (checked_phases == 0);
  endfunction

  function automatic string figures();
    return $sformatf({"shortest high %0.3f ns, low %0.3f ns over %0d phases from the first switch; running clock ",
                      "%0.3f and %0.3f ns, so limits %0.3f and %0.3f ns against %0.3f ns%s"},
                     checked_high, checked_low, checked_phases, reference_high, reference_low, limit_for(1),
                     limit_for(0), LIMIT, unknown_phases ? $sformatf(", %0d unknown", unknown_phases) : "");
  endfunction

endmodule
