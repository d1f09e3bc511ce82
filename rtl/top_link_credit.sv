module top_link_credit #(
  parameter int WIDTH = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic up,
  input  logic up_next,
  input  logic credit,
  input  logic take,
  output logic ok
);

  logic returned;
  logic [WIDTH-1:0] count;

  // The count is held at zero while the lane is down. Credits beyond the counter's range
  // are dropped, which only lowers throughput and never overruns the far buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 1'b0;
      count <= '0;
    end else begin
      returned <= credit && up;
      if (!up) begin
        count <= '0;
      end else if (returned && !take && count != '1) begin
        count <= count + WIDTH'(1);
      end else if (take && !returned) begin
        count <= count - WIDTH'(1);
      end
    end
  end

  // A send is registered for the next edge, so it is gated with the value that up takes there. Without
  // it a word would leave at the edge where up falls, after the far end has dropped its credits.
  assign ok = up_next && count != '0;

  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(take && count == '0));

endmodule
