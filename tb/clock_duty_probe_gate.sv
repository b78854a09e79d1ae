`timescale 1ns/1ps

// high and low phases of a clock pin and of a mux output that it drives, over the
// windows in which enable is high
module clock_duty_probe_gate #(
  parameter string WINDOW = "",
  parameter string PIN = "",
  parameter string POINT = "",
  parameter bit DIVIDED = 0
) (
  input logic pin,
  input logic point,
  input logic enable
);

  typedef struct {
    realtime last_edge;
    bit      counting;
    real     high_sum;
    real     low_sum;
    real     shortest_high;
    real     shortest_low;
    int      highs;
    int      lows;
  } phases_t;

  phases_t at_pin = '{-1, 0, 0, 0, 1.0e9, 1.0e9, 0, 0};
  phases_t at_point = '{-1, 0, 0, 0, 1.0e9, 1.0e9, 0, 0};

  // a phase counts when the window is open at both its edges
  function automatic void take(ref phases_t clock, input logic level);
    real width;
    width = $realtime - clock.last_edge;
    if (clock.counting && enable && (level === 1'b0 || level === 1'b1)) begin
      if (level === 1'b0) begin
        clock.high_sum += width;
        clock.highs++;
        if (width < clock.shortest_high)
          clock.shortest_high = width;
      end else begin
        clock.low_sum += width;
        clock.lows++;
        if (width < clock.shortest_low)
          clock.shortest_low = width;
      end
    end
    clock.counting = enable && (level === 1'b0 || level === 1'b1);
    clock.last_edge = $realtime;
  endfunction

  always @(pin)
    take(at_pin, pin);

  always @(point)
    take(at_point, point);

  function automatic real mean(real sum, int count);
    return count > 0 ? sum / count : 0.0;
  endfunction

  function automatic bit empty();
    return at_pin.highs == 0 || at_pin.lows == 0 || at_point.highs == 0 || at_point.lows == 0;
  endfunction

  // High phase gained at the output, which the low phase loses. The divider's
  // output phases follow rising pin edges alone, so there the pin's duty does not enter.
  function automatic real distortion();
    real pin_skew;
    pin_skew = DIVIDED ? 0.0 : mean(at_pin.high_sum, at_pin.highs) - mean(at_pin.low_sum, at_pin.lows);
    return (mean(at_point.high_sum, at_point.highs) - mean(at_point.low_sum, at_point.lows) - pin_skew) / 2.0;
  endfunction

  function automatic real point_high();
    return mean(at_point.high_sum, at_point.highs);
  endfunction

  function automatic real point_low();
    return mean(at_point.low_sum, at_point.lows);
  endfunction

  function automatic string figures();
    return $sformatf({"duty %s %s %s: pin high %0.4f low %0.4f ns, output high %0.4f low %0.4f ns, ",
                      "shortest %0.3f and %0.3f ns, distortion %0.4f ns, %0d cycles"},
                     WINDOW, PIN, POINT, mean(at_pin.high_sum, at_pin.highs), mean(at_pin.low_sum, at_pin.lows),
                     point_high(), point_low(), at_point.shortest_high, at_point.shortest_low, distortion(),
                     at_point.highs < at_point.lows ? at_point.highs : at_point.lows);
  endfunction

endmodule
