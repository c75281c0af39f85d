// Lane merge

module nfb_merge
  import nfb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              beat_valid,
  input  logic                              beat_first,
  input  logic                              beat_preamble,
  input  logic [3*LANES-1:0]                lane_owner,
  input  logic [LANES-1:0]                  lane_sign,
  input  logic [IQ_BITS*LANES*SLICES-1:0]   slice_iq,
  input  logic [IQ_BITS*LANES-1:0]          l1_iq,
  input  logic [SAMPLE_BITS-1:0]            pilot_scale_sp,
  input  logic [SAMPLE_BITS-1:0]            pilot_scale_cp,
  input  logic [SAMPLE_BITS-1:0]            pilot_scale_pre,
  output logic                              out_valid,
  output logic                              out_first,
  output logic                              out_preamble,
  output logic [IQ_BITS*LANES-1:0]          out_iq
);

  // Responses arrive at the partition outputs in cycle 5 and from the preamble builder in cycle 6
  localparam int PAIR_STAGE = 5;
  localparam int FINAL_STAGE = 6;
  localparam int TAG_BITS = 2 + 4 * LANES;
  localparam int IQ_LANES = IQ_BITS * LANES;

  localparam logic [2:0] OWNER_ZERO = 3'd0;
  localparam logic [2:0] OWNER_L1 = 3'd1;
  localparam logic [2:0] OWNER_PILOT = 3'd2;
  localparam logic [2:0] OWNER_CONTINUAL = 3'd3;

  logic [FINAL_STAGE:1]  valid_delay;
  logic [TAG_BITS-1:0]   tag_delay [FINAL_STAGE+1];
  logic                  pair_preamble;
  logic [3*LANES-1:0]    pair_owner;
  logic [LANES-1:0]      pair_sign;
  logic                  final_first;
  logic                  final_preamble;
  logic [3*LANES-1:0]    final_owner;
  logic [IQ_LANES-1:0]   pair_low;
  logic [IQ_LANES-1:0]   pair_high;
  logic [SAMPLE_BITS-1:0] pilot_scale [LANES];
  logic [SAMPLE_BITS-1:0] pilot [LANES];
  logic [FINAL_STAGE:0]  stage_valid;
  logic                  valid_moving;
  logic                  in_reset;

  // Delay the lane owners and beat tags to the responses
  assign tag_delay[0] = {beat_first, beat_preamble, lane_owner, lane_sign};

  // Shift the valids only while a beat is in the pipeline, which holds zeros otherwise
  assign valid_moving = beat_valid || valid_delay != '0 || out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else if (valid_moving) begin
      valid_delay <= {valid_delay[FINAL_STAGE-1:1], beat_valid};
    end
  end

  assign stage_valid = {valid_delay, beat_valid};

  // Load each stage with a valid beat, and on every cycle in reset
  // The merge and the output queue read the stages only with their valid, so a stage holds between beats.
  // The reset term keeps these flops flushing as before, so they are known once reset is released.
  assign in_reset = !rst_n;

  always_ff @(posedge clk) begin
    for (int d = 1; d <= FINAL_STAGE; d++) begin
      if (stage_valid[d-1] || in_reset) begin
        tag_delay[d] <= tag_delay[d-1];
      end
    end
  end

  assign {pair_preamble, pair_owner, pair_sign} = tag_delay[PAIR_STAGE][TAG_BITS-2:0];
  assign {final_first, final_preamble, final_owner} = tag_delay[FINAL_STAGE][TAG_BITS-1:LANES];

  // Join slice 0 with slice 1 and slice 2 with slice 3
  // This level is placed next to its two partitions, and its multiplexer is the only logic on their output
  // paths. The owner's low bit is the slice number's low bit, so it selects within each pair.
  // The stage valid only gates the clock of these flops, so it adds nothing to those paths.
  always_ff @(posedge clk) begin
    if (stage_valid[PAIR_STAGE] || in_reset) begin
      for (int l = 0; l < LANES; l++) begin
        pair_low[IQ_BITS*l +: IQ_BITS] <= pair_owner[3*l] ? slice_iq[IQ_LANES*1 + IQ_BITS*l +: IQ_BITS]
                                                          : slice_iq[IQ_LANES*0 + IQ_BITS*l +: IQ_BITS];
        pair_high[IQ_BITS*l +: IQ_BITS] <= pair_owner[3*l] ? slice_iq[IQ_LANES*3 + IQ_BITS*l +: IQ_BITS]
                                                           : slice_iq[IQ_LANES*2 + IQ_BITS*l +: IQ_BITS];
      end
    end
  end

  // Make the pilot in-phase value, saturated to the sample range
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (pair_preamble) begin
        pilot_scale[l] = pilot_scale_pre;
      end else if (pair_owner[3*l +: 3] == OWNER_CONTINUAL) begin
        pilot_scale[l] = pilot_scale_cp;
      end else begin
        pilot_scale[l] = pilot_scale_sp;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[PAIR_STAGE] || in_reset) begin
      for (int l = 0; l < LANES; l++) begin
        if (!pair_sign[l]) begin
          pilot[l] <= pilot_scale[l][SAMPLE_BITS-1] ? 12'h7FF : pilot_scale[l];
        end else if (pilot_scale[l][SAMPLE_BITS-1] && pilot_scale[l][SAMPLE_BITS-2:0] != '0) begin
          pilot[l] <= 12'h800;
        end else begin
          pilot[l] <= -pilot_scale[l];
        end
      end
    end
  end

  // Join the pairs with the pilots, the preamble cells and zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (valid_moving) begin
      out_valid <= valid_delay[FINAL_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[FINAL_STAGE] || in_reset) begin
      out_first <= final_first;
      out_preamble <= final_preamble;
      for (int l = 0; l < LANES; l++) begin
        case (final_owner[3*l +: 3])
          OWNER_ZERO: out_iq[IQ_BITS*l +: IQ_BITS] <= '0;
          OWNER_L1: out_iq[IQ_BITS*l +: IQ_BITS] <= l1_iq[IQ_BITS*l +: IQ_BITS];
          OWNER_PILOT, OWNER_CONTINUAL: out_iq[IQ_BITS*l +: IQ_BITS] <= {pilot[l], {SAMPLE_BITS{1'b0}}};
          default: out_iq[IQ_BITS*l +: IQ_BITS] <= final_owner[3*l+1] ? pair_high[IQ_BITS*l +: IQ_BITS]
                                                                      : pair_low[IQ_BITS*l +: IQ_BITS];
        endcase
      end
    end
  end

endmodule
