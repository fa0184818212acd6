// Two-entry input buffer behind a registered ready.
module pktbuf_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic             push;
  logic [1:0]       count_next;

  assign push = in_valid && in_ready;
  assign count_next = count + {1'b0, push} - {1'b0, out_pop};

  // Ready is raised only while one entry stays free after this edge, so a beat sent against it always fits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ out_pop;
      in_ready <= enable && (count_next != 2'd2);
    end
  end

  // The free entry loads whenever ready is high, beat or not, so the load enables come from registers and not
  // from in_valid. A port's valid otherwise fans out to every bit of both entries.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      entry[write_pointer] <= in_data;
    end
  end

  assign out_valid = (count != 2'd0);
  assign out_data = entry[read_pointer];

endmodule
