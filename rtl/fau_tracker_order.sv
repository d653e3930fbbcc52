module fau_tracker_order
  import fau_pkg::*;
(
  input  logic [LANES-1:0]                  candidate,
  input  logic [LANES-1:0]                  claim_valid,
  input  logic [LANES-1:0][LANE_WIDTH-1:0]  claim_lane,
  output logic [LANES-1:0][LANES-1:0]       select,
  output logic                              known
);

  logic [LANES-1:0][LANES-1:0] claims;
  logic [LANES-1:0] taken;
  logic [LANES-1:0] crowded;
  logic [LANES-1:0] unknown;
  logic collision;
  logic none_unknown;
  logic one_unknown;
  logic eliminate;

  // claims by logical lane and lane
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < LANES; i++) begin
        claims[k][i] = candidate[i] && claim_valid[i] && claim_lane[i] == LANE_WIDTH'(k);
      end
    end
  end

  // two lanes on one output
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      taken[k] = |claims[k];
      crowded[k] = (claims[k] & (claims[k] - LANES'(1))) != '0;
    end
  end

  assign collision = |crowded;

  // lanes without a token, one of them found by elimination
  assign unknown = candidate & ~claim_valid;
  assign none_unknown = unknown == '0;
  assign one_unknown = !none_unknown && (unknown & (unknown - LANES'(1))) == '0;
  assign eliminate = &candidate && one_unknown && !collision;
  assign known = !collision && (none_unknown || eliminate);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < LANES; i++) begin
        select[k][i] = claims[k][i] || (eliminate && unknown[i] && !taken[k]);
      end
    end
  end

endmodule
