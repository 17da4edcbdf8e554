// Pipelined restoring divider of an unsigned dividend by an unsigned divisor.
// Each stage shifts STEP_BITS dividend bits into the partial remainder and
// subtracts the largest multiple of the divisor that fits, trying every
// multiple in parallel. STEP_BITS is 1 or 2. The quotient must fit in
// QUOTIENT_BITS, that is dividend < divisor * 2**QUOTIENT_BITS, which also
// bounds DIVIDEND_BITS - QUOTIENT_BITS by DIVISOR_BITS. A zero divisor gives
// no defined quotient. A new division may start every cycle.
module cnr_divider #(
  parameter int unsigned DIVIDEND_BITS = 31,
  parameter int unsigned DIVISOR_BITS = 21,
  parameter int unsigned QUOTIENT_BITS = 10,
  parameter int unsigned STEP_BITS = 2
) (
  input  logic                     clk,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  localparam int unsigned STAGES = (QUOTIENT_BITS + STEP_BITS - 1) / STEP_BITS;
  localparam int unsigned FIRST_BITS = QUOTIENT_BITS - STEP_BITS * (STAGES - 1);
  localparam int unsigned REMAINDER_BITS = DIVISOR_BITS;
  localparam int unsigned TRIAL_BITS = DIVISOR_BITS + 3;

  // Bits entering stage s and quotient bits already settled before it
  function automatic int unsigned bits_of_stage(int unsigned stage);
    return stage == 0 ? FIRST_BITS : STEP_BITS;
  endfunction

  function automatic int unsigned bits_before(int unsigned stage);
    return stage == 0 ? 0 : FIRST_BITS + STEP_BITS * (stage - 1);
  endfunction

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int unsigned BITS = bits_of_stage(s);
    localparam int unsigned DONE = bits_before(s);

    logic [REMAINDER_BITS-1:0] remainder_in;
    logic [QUOTIENT_BITS-1:0]  dividend_in;
    logic [DIVISOR_BITS-1:0]   divisor_in;
    logic [QUOTIENT_BITS-1:0]  quotient_in;
    logic [QUOTIENT_BITS-1:0]  quotient_out;

    if (s == 0) begin : g_first
      assign remainder_in = REMAINDER_BITS'(dividend >> QUOTIENT_BITS);
      assign dividend_in = dividend[QUOTIENT_BITS-1:0];
      assign divisor_in = divisor;
      assign quotient_in = '0;
    end else begin : g_next
      assign remainder_in = g_stage[s-1].g_forward.remainder_out;
      assign dividend_in = g_stage[s-1].g_forward.dividend_out;
      assign divisor_in = g_stage[s-1].g_forward.divisor_out;
      assign quotient_in = g_stage[s-1].quotient_out;
    end

    logic [TRIAL_BITS-1:0]     trial;
    logic [TRIAL_BITS-1:0]     divisor_once;
    logic [TRIAL_BITS-1:0]     divisor_twice;
    logic [TRIAL_BITS-1:0]     minus_once;
    logic [TRIAL_BITS-1:0]     minus_twice;
    logic [TRIAL_BITS-1:0]     minus_thrice;
    logic [TRIAL_BITS-1:0]     thrice_sum;
    logic [TRIAL_BITS-1:0]     thrice_carry;
    logic [1:0]                digit;
    logic [REMAINDER_BITS-1:0] next_remainder;

    // Shift in the next dividend bits
    assign trial = (TRIAL_BITS'(remainder_in) << BITS) | TRIAL_BITS'(dividend_in[QUOTIENT_BITS-1-DONE -: BITS]);
    assign divisor_once = TRIAL_BITS'(divisor_in);
    assign divisor_twice = divisor_once << 1;

    // Trial subtractions
    assign minus_once = trial - divisor_once;
    assign minus_twice = trial - divisor_twice;

    // The triple goes through one carry-save layer so that it costs no more
    // than a single carry-propagate add.
    assign thrice_sum = trial ^ ~divisor_once ^ ~divisor_twice;
    assign thrice_carry = ((trial & ~divisor_once) | (trial & ~divisor_twice) | (~divisor_once & ~divisor_twice)) << 1;
    assign minus_thrice = thrice_sum + thrice_carry + TRIAL_BITS'(2);

    // Largest multiple that fits
    always_comb begin
      digit = 2'd0;
      next_remainder = trial[REMAINDER_BITS-1:0];
      if (!minus_once[TRIAL_BITS-1]) begin
        digit = 2'd1;
        next_remainder = minus_once[REMAINDER_BITS-1:0];
      end
      if (BITS == 2 && !minus_twice[TRIAL_BITS-1]) begin
        digit = 2'd2;
        next_remainder = minus_twice[REMAINDER_BITS-1:0];
      end
      if (BITS == 2 && !minus_thrice[TRIAL_BITS-1]) begin
        digit = 2'd3;
        next_remainder = minus_thrice[REMAINDER_BITS-1:0];
      end
    end

    always_ff @(posedge clk) begin
      quotient_out <= quotient_in | (QUOTIENT_BITS'(digit[BITS-1:0]) << (QUOTIENT_BITS - DONE - BITS));
    end

    // The last stage keeps the quotient only
    if (s + 1 < STAGES) begin : g_forward
      logic [REMAINDER_BITS-1:0] remainder_out;
      logic [QUOTIENT_BITS-1:0]  dividend_out;
      logic [DIVISOR_BITS-1:0]   divisor_out;

      always_ff @(posedge clk) begin
        remainder_out <= next_remainder;
        dividend_out <= dividend_in;
        divisor_out <= divisor_in;
      end
    end
  end

  assign quotient = g_stage[STAGES-1].quotient_out;

endmodule
