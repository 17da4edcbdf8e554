module cnr_reset_sync #(
  parameter bit ASSERT_ASYNC = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  // Released on the second clock edge after rst_n rises. With ASSERT_ASYNC
  // the output also asserts with rst_n, and these two flops are the only ones
  // with an asynchronous reset. Without it the assertion is synchronized too,
  // so that outputs gated by rst_sync_n change only after a clock edge. The
  // stages stay out of the scan chains in both forms.
  logic stage1;
  logic stage2;

  if (ASSERT_ASYNC) begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end else begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage1 <= rst_n;
      stage2 <= stage1;
    end
  end

  // Scan mode takes the reset straight from the pin
  assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule
