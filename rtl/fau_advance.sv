module fau_advance
  import fau_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [LANES-1:0]                      ef_push,
  input  logic [LANES-1:0]                      ef_fault,
  input  logic [LANES-1:0]                      ef_overflow,
  input  logic [LANES-1:0]                      ef_underrun,
  input  logic [LANES-1:0]                      lane_enable,
  input  logic [LANES-1:0][OFFSET_WIDTH-1:0]    offset_target,
  output logic                                  pop,
  output logic [LANES-1:0]                      lane_pop,
  output logic [LANES-1:0]                      flush,
  output logic [LANES-1:0]                      present,
  output logic [LANES-1:0][COUNT_WIDTH-1:0]     base,
  output logic [LANES-1:0][OFFSET_WIDTH-1:0]    offset_value
);

  localparam int RUN_WIDTH = 4;
  localparam logic [RUN_WIDTH-1:0] RUN_LAST = '1;

  logic [1:0] warm;
  logic idle_seen;
  logic lags_known;
  logic [LANES-1:0] lag;
  logic [LANES-1:0] push_previous;
  logic [LANES-1:0] lag_used;
  logic late;
  logic [LANES-1:0] view;
  logic [3:0] votes;
  logic schedule;
  logic [LANES-1:0] agree;
  logic [LANES-1:0] agreed;
  logic [COUNT_WIDTH-1:0] pop_count;
  logic [COUNT_WIDTH-1:0] pop_count_next;
  logic [LANES-1:0][RUN_WIDTH-1:0] run;
  logic [LANES-1:0][1:0] settle;
  logic [LANES-1:0] ahead;
  logic [LANES-1:0] withhold;
  logic [LANES-1:0] healthy;
  logic [LANES-1:0] drop;
  logic [LANES-1:0] release_now;

  // lags, learned at the first push after an idle cycle
  // A reset in mid-traffic can end inside a burst, where every copy is high and
  // the lags cannot be seen. The first cycles are skipped because the
  // partitions' own reset still holds their pushes low. Until an idle cycle has
  // been seen every lane counts as the latest copy, and a lane that is in fact
  // a cycle off leaves at the next gap and is readmitted once the lags are known.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warm <= '0;
      idle_seen <= 1'b0;
      lags_known <= 1'b0;
      lag <= '0;
      push_previous <= '0;
    end else begin
      push_previous <= ef_push;
      if (warm != '1) begin
        warm <= warm + 1'b1;
      end else if (ef_push == '0) begin
        idle_seen <= 1'b1;
      end
      if (idle_seen && !lags_known && |ef_push) begin
        lags_known <= 1'b1;
        lag <= ~ef_push;
      end
    end
  end

  // The learning cycle already counts, with the lags it is about to store,
  // so a pattern whose copies all start together loses no pop.
  always_comb begin
    if (lags_known) begin
      lag_used = lag;
    end else if (idle_seen) begin
      lag_used = ~ef_push;
    end else begin
      lag_used = '0;
    end
  end

  assign late = |lag_used;

  // views of the latest copy and their majority
  always_comb begin
    votes = '0;
    for (int i = 0; i < LANES; i++) begin
      view[i] = (lag_used[i] == late) ? ef_push[i] : push_previous[i];
      votes = votes + 4'(view[i]);
    end
  end

  assign schedule = votes >= 4'd4;
  assign agree = view ~^ {LANES{schedule}};

  // common pop and its count
  assign pop_count_next = pop_count + COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop <= 1'b0;
      pop_count <= '0;
      agreed <= '1;
    end else begin
      pop <= schedule;
      pop_count <= pop_count_next;
      agreed <= agree;
    end
  end

  // presence
  // A view that left the schedule is acted on one cycle late, which keeps the
  // majority out of the presence logic's path. The lane's words are unused then.
  assign healthy = ~ef_fault & lane_enable & agreed;
  assign drop = ef_fault | ~lane_enable | ef_overflow | ef_underrun | ~agreed;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      release_now[i] = flush[i] && healthy[i] && run[i] == RUN_LAST;
      ahead[i] = lag_used[i] != late;
      withhold[i] = release_now[i] || (settle[i][0] && ahead[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= '1;
      run <= '0;
      settle <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        settle[i] <= {settle[i][0], release_now[i]};
        if (flush[i]) begin
          if (release_now[i]) begin
            flush[i] <= 1'b0;
            run[i] <= '0;
          end else if (healthy[i]) begin
            run[i] <= run[i] + 1'b1;
          end else begin
            run[i] <= '0;
          end
        end else if (drop[i]) begin
          flush[i] <= 1'b1;
        end
      end
    end
  end

  assign present = ~flush;

  // pops of a readmitted lane
  // The common pops of the first cycle after a release (of the first two for a
  // lane one cycle ahead) belong to words that the flush dropped. They are
  // withheld from that lane, because a lane one cycle ahead would otherwise take
  // its first new word a slot early. The lane's push index 0 is then popped as
  // common pop number base.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pop <= '0;
    end else begin
      lane_pop <= {LANES{schedule}} & ~withhold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (ahead[i] ? settle[i][1] : settle[i][0]) begin
          base[i] <= pop_count_next;
        end
      end
    end
  end

  // shifter offsets, staged into clk_core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_value <= '0;
    end else begin
      offset_value <= offset_target;
    end
  end

endmodule
