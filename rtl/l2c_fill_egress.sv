// Fill egress registers of one bank, one copy at each long edge

module l2c_fill_egress (
  input  logic         clk,
  input  logic         port_rst_n,

  input  logic         fill_valid,
  input  logic [2:0]   fill_dest,
  input  logic [5:0]   fill_tag,
  input  logic [1:0]   fill_beat,
  input  logic         fill_ack,
  input  logic         fill_err,
  input  logic [255:0] fill_data,

  output logic         north_valid,
  output logic [2:0]   north_dest,
  output logic [5:0]   north_tag,
  output logic [1:0]   north_beat,
  output logic         north_ack,
  output logic         north_err,
  output logic [255:0] north_data,

  output logic         south_valid,
  output logic [2:0]   south_dest,
  output logic [5:0]   south_tag,
  output logic [1:0]   south_beat,
  output logic         south_ack,
  output logic         south_err,
  output logic [255:0] south_data
);

  // The two copies have the same inputs and are marked keep so that
  // synthesis does not merge them. Each is placed at its own edge.

  // North copy
  (* keep *)
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      north_valid <= 1'b0;
      north_dest <= '0;
      north_tag <= '0;
      north_beat <= '0;
      north_ack <= 1'b0;
      north_err <= 1'b0;
    end else begin
      north_valid <= fill_valid;
      if (fill_valid) begin
        north_dest <= fill_dest;
        north_tag <= fill_tag;
        north_beat <= fill_beat;
        north_ack <= fill_ack;
        north_err <= fill_err;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (fill_valid) begin
      north_data <= fill_data;
    end
  end

  // South copy
  (* keep *)
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      south_valid <= 1'b0;
      south_dest <= '0;
      south_tag <= '0;
      south_beat <= '0;
      south_ack <= 1'b0;
      south_err <= 1'b0;
    end else begin
      south_valid <= fill_valid;
      if (fill_valid) begin
        south_dest <= fill_dest;
        south_tag <= fill_tag;
        south_beat <= fill_beat;
        south_ack <= fill_ack;
        south_err <= fill_err;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (fill_valid) begin
      south_data <= fill_data;
    end
  end

endmodule
