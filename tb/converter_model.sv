`timescale 1ns/1ps

module converter_model (
  input  logic        afe_clk,
  input  logic [15:0] dac_data,
  input  logic        dac_strobe,
  output logic [15:0] adc_data
);
  import grenfell_cdr_tb_pkg::*;

  int unsigned seed = 1;
  bit check_pattern = 0;
  bit adsl_pattern = 0;
  int presented = 0;
  int dac_values [$];
  int failures = 0;
  int warmup = 0;
  int cycles_since_strobe = 0;
  int strobe_phase = -1;
  int phase_changes = 0;
  bit previous_check = 0;
  bit previous_strobe = 0;
  logic [15:0] previous_dac = 0;
  longint unsigned afe_cycles = 0;

  initial adc_data = 0;

  function automatic void report(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL converter: %s (%0.3f ns)", message, $realtime);
  endfunction

  // only the edge that closes a cycle with dac_strobe high carries a sample; every other cycle
  // carries noise, so a capture or launch on the wrong afe_clk edge shows in the data
  always @(posedge afe_clk) begin
    afe_cycles++;

    // noise after the hold time of the edge
    #3;
    adc_data = 16'(random_in(stimulus_key(seed ^ 32'h00ad_c0de, int'(afe_cycles)), -32768, 32767));

    // the strobe of the cycle that the next rising edge closes
    #17;
    if (dac_strobe) begin
      adc_data = 16'(adc_value(seed, presented));
      presented++;
      dac_values.push_back(int'($signed(dac_data)));
      if (strobe_phase >= 0 && strobe_phase != int'(afe_cycles % 4) && adsl_pattern)
        phase_changes++;
      strobe_phase = int'(afe_cycles % 4);
    end

    if (check_pattern && !previous_check)
      warmup = 8;
    previous_check = check_pattern;
    if (check_pattern && warmup == 0) begin
      if (adsl_pattern) begin
        if (dac_strobe && cycles_since_strobe != 3)
          report($sformatf("dac_strobe after %0d cycles, expected every fourth afe_clk cycle",
                           cycles_since_strobe + 1));
        if (!dac_strobe && cycles_since_strobe >= 3)
          report("dac_strobe missing in the fourth afe_clk cycle");
        if (!previous_strobe && dac_data != previous_dac)
          report("dac_data changed on an afe_clk edge that is not a sample edge");
      end else if (!dac_strobe) begin
        report("dac_strobe low in VDSL2");
      end
    end
    if (warmup > 0)
      warmup--;
    cycles_since_strobe = dac_strobe ? 0 : cycles_since_strobe + 1;
    previous_strobe = dac_strobe;
    previous_dac = dac_data;
  end

endmodule
