module fau_desc_check
  import fau_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [TOKEN_WIDTH-1:0]  token,
  input  logic [OFFSET_WIDTH-1:0] token_offset,
  input  logic [COUNT_WIDTH-1:0]  token_count,
  input  logic                    token_new,
  output logic                    desc_valid,
  output logic                    desc_frame,
  output logic [SEQ_WIDTH-1:0]    desc_seq,
  output logic [LANE_WIDTH-1:0]   desc_lane,
  output logic [OFFSET_WIDTH-1:0] desc_offset,
  output logic [COUNT_WIDTH-1:0]  desc_count,
  output logic                    desc_drop
);

  logic [TYPE_WIDTH-1:0] token_type;
  logic [TYPE_WIDTH-1:0] token_complement;
  logic [DESCRIPTOR_WIDTH-1:0] descriptor;
  logic [CRC_WIDTH-1:0] crc_field;
  logic type_known;
  logic good;

  assign token_type = token[TYPE_WIDTH-1:0];
  assign token_complement = token[2*TYPE_WIDTH-1:TYPE_WIDTH];
  assign descriptor = token[2*TYPE_WIDTH +: DESCRIPTOR_WIDTH];
  assign crc_field = token[TOKEN_WIDTH-1 -: CRC_WIDTH];

  assign type_known = (token_type == TYPE_BLOCK) || (token_type == TYPE_FRAME);
  assign good = type_known && (token_complement == ~token_type) && (crc_field == crc5_field(descriptor));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_drop <= 1'b0;
    end else begin
      desc_valid <= token_new && good;
      desc_drop <= token_new && !good;
    end
  end

  // fields follow every checked token
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_frame <= 1'b0;
      desc_seq <= '0;
      desc_lane <= '0;
      desc_offset <= '0;
      desc_count <= '0;
    end else if (token_new) begin
      desc_frame <= (token_type == TYPE_FRAME);
      desc_seq <= descriptor[SEQ_WIDTH-1:0];
      desc_lane <= descriptor[DESCRIPTOR_WIDTH-1 -: LANE_WIDTH];
      desc_offset <= token_offset;
      desc_count <= token_count;
    end
  end

endmodule
