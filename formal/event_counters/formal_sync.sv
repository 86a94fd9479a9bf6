// Two-flop synchronizer for the proof, whose first stage may take either value while its input changes.
module formal_sync #(
  parameter bit ASYNC_CLEAR = 1'b0
) (
  input  logic clk,
  input  logic clear_n,
  input  logic forget,     // marks every value held as older than the latest reset
  input  logic d,
  input  logic d_tag,
  output logic q,
  output logic q_tag
);

  logic clock_q;
  logic [1:0] input_q;     // d one and two ticks ago
  logic [1:0] input_tag_q;
  logic meta_q;
  logic meta_tag_q;
  logic window;
  logic sample;
  logic sample_tag;

  (* anyseq *) logic take_new;

  // A change in the tick of the edge or the tick before it is inside the
  // capture window, so the first stage takes the old or the new value.
  assign window = (d != input_q[0]) || (input_q[0] != input_q[1]);
  assign sample = !window ? input_q[0] : take_new ? (d != input_q[0] ? d : input_q[0]) : (d != input_q[0] ? input_q[0] : input_q[1]);
  assign sample_tag = !window ? input_tag_q[0] : take_new ? (d != input_q[0] ? d_tag : input_tag_q[0]) : (d != input_q[0] ? input_tag_q[0] : input_tag_q[1]);

  // The proof starts from a state with a steady input
  always @($global_clock) begin
    if ($initstate) begin
      assume (input_q == {2{d}});
      assume (input_tag_q == {2{d_tag}});
    end
  end

  always @($global_clock) begin
    clock_q <= clk;
    input_q <= {input_q[0], d};
    input_tag_q <= {input_tag_q[0], d_tag};
    if (ASYNC_CLEAR && !clear_n) begin
      meta_q <= 1'b0;
      meta_tag_q <= 1'b1;
      q <= 1'b0;
      q_tag <= 1'b1;
    end else begin
      if (clk && !clock_q) begin
        meta_q <= sample;
        meta_tag_q <= sample_tag && !forget;
        q <= meta_q;
        q_tag <= meta_tag_q && !forget;
      end else if (forget) begin
        meta_tag_q <= 1'b0;
        q_tag <= 1'b0;
      end
    end
  end

endmodule
