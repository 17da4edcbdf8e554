// Pipelined restoring divider of an unsigned dividend by an unsigned divisor,
// one quotient bit a stage. Each stage shifts the next dividend bit into the
// partial remainder and subtracts the divisor if it fits. The quotient must
// fit in QUOTIENT_BITS, that is dividend < divisor * 2**QUOTIENT_BITS, which
// also bounds DIVIDEND_BITS - QUOTIENT_BITS by DIVISOR_BITS. A zero divisor
// gives no defined quotient. A new division may start every cycle.
module cnr_divider #(
  parameter int unsigned DIVIDEND_BITS = 31,
  parameter int unsigned DIVISOR_BITS = 21,
  parameter int unsigned QUOTIENT_BITS = 10
) (
  input  logic                     clk,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  localparam int unsigned REMAINDER_BITS = DIVISOR_BITS;
  localparam int unsigned TRIAL_BITS = DIVISOR_BITS + 2;

  for (genvar s = 0; s < QUOTIENT_BITS; s++) begin : g_stage
    // Quotient bit of this stage
    localparam int unsigned BIT = QUOTIENT_BITS - 1 - s;

    logic [REMAINDER_BITS-1:0] remainder_in;
    logic [BIT:0]              dividend_in;
    logic [DIVISOR_BITS-1:0]   divisor_in;
    logic [QUOTIENT_BITS-1:0]  quotient_in;
    logic [QUOTIENT_BITS-1:0]  quotient_out;

    if (s == 0) begin : g_first
      assign remainder_in = REMAINDER_BITS'(dividend >> QUOTIENT_BITS);
      assign dividend_in = dividend[BIT:0];
      assign divisor_in = divisor;
      assign quotient_in = '0;
    end else begin : g_next
      assign remainder_in = g_stage[s-1].g_forward.remainder_out;
      assign dividend_in = g_stage[s-1].g_forward.dividend_out;
      assign divisor_in = g_stage[s-1].g_forward.divisor_out;
      assign quotient_in = g_stage[s-1].quotient_out;
    end

    logic [TRIAL_BITS-1:0] trial;
    logic [TRIAL_BITS-1:0] difference;
    logic                  fits;

    assign trial = {1'b0, remainder_in, dividend_in[BIT]};
    assign difference = trial - TRIAL_BITS'(divisor_in);
    assign fits = !difference[TRIAL_BITS-1];

    always_ff @(posedge clk) begin
      quotient_out <= quotient_in | (QUOTIENT_BITS'(fits) << BIT);
    end

    // The last stage keeps the quotient only
    if (BIT > 0) begin : g_forward
      logic [REMAINDER_BITS-1:0] remainder_out;
      logic [BIT-1:0]            dividend_out;
      logic [DIVISOR_BITS-1:0]   divisor_out;

      always_ff @(posedge clk) begin
        remainder_out <= fits ? difference[REMAINDER_BITS-1:0] : trial[REMAINDER_BITS-1:0];
        dividend_out <= dividend_in[BIT-1:0];
        divisor_out <= divisor_in;
      end
    end
  end

  assign quotient = g_stage[QUOTIENT_BITS-1].quotient_out;

endmodule
