module rpe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] release_stages;

  // asserted at once, released after two edges of clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // The tester drives reset straight from the pin in test mode. The selection is kept
  // as a net of its own, so that synthesis can't merge the pin into the logic behind
  // it, where test_mode would no longer hold it off the registers in functional mode.
  (* keep *) logic selected;

  assign selected = test_mode ? ~rst_n : ~release_stages[1];
  assign reset = selected;

endmodule
