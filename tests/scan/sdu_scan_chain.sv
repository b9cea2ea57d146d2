module sdu_scan_chain #(
  parameter int INDEX = 0
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic passed
);

  int length;
  int margin;
  int cycles;
  bit pattern [];
  logic observed [];
  bit [31:0] lfsr;

  // the delay and polarity at which scan_out repeats scan_in over the whole tail
  function automatic bit fits(int delay, bit inverted);
    for (int t = delay; t < cycles; t++) begin
      if (observed[t] !== (pattern[t - delay] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string describe_output();
    int zeros;
    int ones;
    int unknown;
    for (int delay = 1; delay <= cycles - margin / 2; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (fits(delay, 1'(inverted))) begin
          return $sformatf("the pattern leaves scan_out after %0d cycles, %s", delay, inverted ? "inverted" : "true");
        end
      end
    end
    zeros = 0;
    ones = 0;
    unknown = 0;
    for (int t = length; t < cycles; t++) begin
      if (observed[t] === 1'b0) begin
        zeros++;
      end else if (observed[t] === 1'b1) begin
        ones++;
      end else begin
        unknown++;
      end
    end
    return $sformatf("scan_out repeats no shifted pattern (%0d zeros, %0d ones, %0d unknown in the last %0d cycles)",
                     zeros, ones, unknown, cycles - length);
  endfunction

  initial begin
    int mismatches;
    bit inverted;
    done = 0;
    passed = 0;
    scan_in = 0;
    margin = 256;
    void'($value$plusargs("scan_margin=%d", margin));
    if (!$value$plusargs($sformatf("scan_length%0d=%%d", INDEX), length) || length < 1) begin
      $display("SCAN chain %0d FAIL: no required length", INDEX);
      done = 1;
    end else begin
      cycles = length + margin;
      pattern = new[cycles];
      observed = new[cycles];
      lfsr = 32'h1 + 32'(INDEX) * 32'h9e3779b9;
      for (int t = 0; t < cycles; t++) begin
        lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h80200003 : lfsr >> 1;
        pattern[t] = lfsr[0];
      end

      // sample, then drive, at each falling edge
      for (int t = 0; t < cycles; t++) begin
        @(negedge clk);
        observed[t] = scan_out;
        scan_in = pattern[t];
      end

      // each register inverts, so the pattern leaves inverted after an odd count
      inverted = length[0];
      mismatches = 0;
      for (int t = length; t < cycles; t++) begin
        if (observed[t] !== (pattern[t - length] ^ inverted)) begin
          mismatches++;
        end
      end
      passed = mismatches == 0;
      if (passed) begin
        $display("SCAN chain %0d PASS: %0d registers, %0d cycles shifted, the pattern leaves after %0d cycles, %s",
                 INDEX, length, cycles, length, inverted ? "inverted" : "true");
      end else begin
        $display("SCAN chain %0d FAIL: %0d registers required (pattern %s after %0d cycles), %0d of %0d bits wrong, %s",
                 INDEX, length, inverted ? "inverted" : "true", length, mismatches, cycles - length, describe_output());
      end
      done = 1;
    end
  end

endmodule
