// Raster readout

module idm_readout (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              line_available,
  input  logic [4:0]        line_slot,
  input  logic [15:0]       line_tag,
  output logic              line_issued,
  output logic              line_accepted,
  output logic              read_request,
  output logic [1:0]        read_quad,
  output logic [6:0]        read_word,
  input  logic [15:0][63:0] read_data,
  input  logic              out_ready,
  output logic              out_valid,
  output logic [255:0]      out_data,
  output logic [15:0]       out_tag,
  output logic              out_last
);

  logic [3:0]   beat;
  logic [1:0]   outstanding;
  logic         issue;
  logic         accept;

  logic         read_valid;
  logic [1:0]   read_select;
  logic         read_last;
  logic [15:0]  read_tag;

  logic         data_valid;
  logic [1:0]   data_select;
  logic         data_last;
  logic [15:0]  data_tag;
  logic [255:0] beat_data;

  logic         skid_valid;
  logic [255:0] skid_data;
  logic [15:0]  skid_tag;
  logic         skid_last;

  // Issue a beat while the output stage has room for it
  assign issue        = line_available & (outstanding != 2'd2);
  assign read_request = issue;
  assign read_quad    = beat[1:0];
  assign read_word    = {line_slot, beat[3:2]};
  assign line_issued  = issue & (beat == 4'd15);

  assign accept = out_valid & out_ready;

  // Hold the accept of a line's last beat for one cycle
  // The pulse crosses the top to the read pointer, so it leaves from a flop
  // beside the pin. The flop needs no reset, because out_valid is low from
  // the first edge of a reset.
  always_ff @(posedge clk) begin
    line_accepted <= accept & out_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat        <= '0;
      outstanding <= '0;
    end else begin
      if (issue) begin
        beat <= beat + 4'd1;
      end
      if (issue && !accept) begin
        outstanding <= outstanding + 2'd1;
      end else if (accept && !issue) begin
        outstanding <= outstanding - 2'd1;
      end
    end
  end

  // Carry the beat's lane select, last flag and tag beside the read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_select <= beat[1:0];
    read_last   <= beat == 4'd15;
    read_tag    <= line_tag;
    data_select <= read_select;
    data_last   <= read_last;
    data_tag    <= read_tag;
  end

  // Select four of the sixteen banks
  for (genvar i = 0; i < 4; i++) begin : g_lane
    assign beat_data[64*i +: 64] = read_data[{data_select, 2'(i)}];
  end

  // Output register with one skid entry. The output register loads only
  // while out_valid is low, so that out_ready never reaches its 272
  // enables. Every beat then takes two cycles, which is eight times the
  // line rate.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid) begin
      out_valid  <= skid_valid | data_valid;
      out_last   <= skid_valid ? skid_last : data_last;
      skid_valid <= skid_valid & data_valid;
    end else begin
      if (out_ready) begin
        out_valid <= 1'b0;
      end
      skid_valid <= skid_valid | data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid && (skid_valid || data_valid)) begin
      out_data <= skid_valid ? skid_data : beat_data;
      out_tag  <= skid_valid ? skid_tag : data_tag;
    end
    if (data_valid) begin
      skid_data <= beat_data;
      skid_tag  <= data_tag;
      skid_last <= data_last;
    end
  end

endmodule
