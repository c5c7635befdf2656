// Shared Gauss-Newton solver that updates amplitude and time for every engine.
module srr_solver
  import srr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,
  input  logic                       scan_en,

  input  logic [ENGINES-1:0]         request_valid,
  input  logic [ENGINES-1:0][35:0]   sum_pp,
  input  logic [ENGINES-1:0][35:0]   sum_pd,
  input  logic [ENGINES-1:0][35:0]   sum_dd,
  input  logic [ENGINES-1:0][31:0]   sum_py,
  input  logic [ENGINES-1:0][31:0]   sum_dy,
  input  logic [ENGINES-1:0]         no_weight,
  input  logic [ENGINES-1:0][15:0]   request_amplitude,
  input  logic [ENGINES-1:0][8:0]    request_time,
  input  logic [ENGINES-1:0]         request_last,

  input  logic [ENGINES-1:0][7:0]    tag_slot,
  input  logic [ENGINES-1:0][3:0]    tag_channel,
  input  logic [ENGINES-1:0][31:0]   tag_timestamp,
  input  logic [ENGINES-1:0]         tag_clipped,
  input  logic [ENGINES-1:0][1:0]    tag_flags,

  output logic [ENGINES-1:0]         response_valid,
  output logic [15:0]                response_amplitude,
  output logic [8:0]                 response_time,
  output logic [1:0]                 response_flags,
  output logic                       response_last,

  output logic                       report_write,
  output logic [7:0]                 report_slot,
  output logic [63:0]                report_data
);

  // ARITHMETIC HELPERS
  function automatic logic [15:0] seed_entry(input int index);
    seed_entry = 16'((1 << 23) / (129 + 2 * index));
  endfunction

  function automatic logic [63:0][15:0] seed_rom();
    for (int index = 0; index < 64; index++) begin
      seed_rom[index] = seed_entry(index);
    end
  endfunction

  localparam logic [63:0][15:0] SEED = seed_rom();

  function automatic logic [5:0] bit_length(input logic [35:0] value);
    bit_length = '0;
    for (int position = 0; position < 36; position++) begin
      if (value[position]) begin
        bit_length = 6'(position + 1);
      end
    end
  endfunction

  function automatic logic [35:0] magnitude_bits(input logic [35:0] value);
    magnitude_bits = value ^ {36{value[35]}};
  endfunction

  function automatic logic [4:0] scale_for(input logic [5:0] length);
    scale_for = (length > 6'd15) ? 5'(length - 6'd15) : 5'd0;
  endfunction

  function automatic logic signed [15:0] scaled(input logic signed [35:0] value,
                                                input logic [4:0] scale);
    scaled = 16'(value >>> scale);
  endfunction

  function automatic logic signed [23:0] times_signed_byte(input logic signed [15:0] value,
                                                           input logic signed [7:0] factor);
    times_signed_byte = 24'(value) * 24'(factor);
  endfunction

  function automatic logic signed [23:0] times_unsigned_byte(input logic signed [15:0] value,
                                                             input logic [7:0] factor);
    times_unsigned_byte = 24'(value) * $signed({16'b0, factor});
  endfunction

  function automatic logic [23:0] times_byte(input logic [15:0] value,
                                             input logic [7:0] factor);
    times_byte = 24'(value) * 24'(factor);
  endfunction

`ifdef SRR_COMPACT
  // A shared multiplier forms a signed 16 x signed 8 product or an unsigned
  // 16 x unsigned 8 one, as one 17 x 9 signed product whose sign bits follow
  // the use.
  function automatic logic [23:0] times_either_byte(input logic [15:0] value,
                                                    input logic [7:0] factor,
                                                    input logic signs);
    logic signed [16:0] wide_value;
    logic signed [8:0]  wide_factor;
    logic signed [25:0] product;
    wide_value = {signs & value[15], value};
    wide_factor = {signs & factor[7], factor};
    product = 26'(wide_value) * 26'(wide_factor);
    times_either_byte = product[23:0];
  endfunction

`endif
  function automatic logic signed [31:0] join_signed(input logic signed [23:0] low,
                                                     input logic signed [23:0] high);
    join_signed = $signed({high, 8'b0}) + 32'(low);
  endfunction

  function automatic logic [31:0] join_unsigned(input logic [23:0] low,
                                                input logic [23:0] high);
    join_unsigned = {high, 8'b0} + {8'b0, low};
  endfunction

  function automatic logic [15:0] reciprocal_limit(input logic [23:0] low,
                                                   input logic [23:0] high);
    logic [16:0] quotient;
    quotient = 17'(join_unsigned(low, high) >> 15);
    reciprocal_limit = quotient[16] ? 16'hffff : quotient[15:0];
  endfunction

  function automatic logic [5:0] shift_limit(input logic signed [7:0] count);
    if (count < 0) begin
      shift_limit = 6'd0;
    end else if (count > 8'sd47) begin
      shift_limit = 6'd47;
    end else begin
      shift_limit = count[5:0];
    end
  endfunction

  function automatic logic [ENGINE_BITS-1:0] engine_index(input logic [ENGINES-1:0] onehot);
    engine_index = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (onehot[engine]) begin
        engine_index = ENGINE_BITS'(engine);
      end
    end
  endfunction

  // CONTROL STATE
  logic [ENGINES-1:0]            pending;
  logic [ENGINES-1:0]            grant;
  logic [ENGINE_BITS-1:0]        last_grant;
  logic [12:1]                   stage_valid;
  logic [12:1][ENGINE_BITS-1:0]  stage_engine;

  logic [ENGINES-1:0]            pending_next;
  logic [ENGINES-1:0]            grant_next;
  logic [ENGINE_BITS-1:0]        last_grant_next;

  // CLOCK GATES
`ifdef SRR_LOW_POWER
  // Each pipeline register has a gate of its own and loads only at the edge
  // that brings it a request: register 1 at the grant, register k at
  // stage_valid[k-1] and the update register at stage_valid[12].
  logic [13:1]                   stage_load;
  logic [13:1]                   stage_clk;

  assign stage_load = {stage_valid, |grant};

  for (genvar stage = 1; stage <= 13; stage++) begin : g_stage_gate
    srr_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

`define SRR_STAGE_CLK(stage) stage_clk[stage]
`else
  logic                          pipeline_active;
  logic                          pipeline_clk;

  assign pipeline_active = (|pending) | (|stage_valid);

  srr_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_active),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

`define SRR_STAGE_CLK(stage) pipeline_clk
`endif

`ifdef SRR_COMPACT
  // REQUEST FIELDS
  // Stage 1 reads the engine's sums directly. The engine holds them, with its
  // amplitude, time and last flag, until the response.
  typedef struct packed {
    logic [35:0]  pp;
    logic [35:0]  pd;
    logic [35:0]  dd;
    logic [31:0]  py;
    logic [31:0]  dy;
    logic         no_weight;
    logic [15:0]  amplitude;
    logic [8:0]   time_value;
    logic         last;
  } request_fields;

  request_fields [ENGINES-1:0] captured;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_request
    assign captured[engine].pp = sum_pp[engine];
    assign captured[engine].pd = sum_pd[engine];
    assign captured[engine].dd = sum_dd[engine];
    assign captured[engine].py = sum_py[engine];
    assign captured[engine].dy = sum_dy[engine];
    assign captured[engine].no_weight = no_weight[engine];
    assign captured[engine].amplitude = request_amplitude[engine];
    assign captured[engine].time_value = request_time[engine];
    assign captured[engine].last = request_last[engine];
  end
`else
  // INPUT REGISTERS
  // An engine holds its request until the response, so these registers stay
  // valid through stage 11, which reads amplitude, time and the last flag
  // from them instead of carrying them down the pipeline.
  typedef struct packed {
    logic [35:0]  pp;
    logic [35:0]  pd;
    logic [35:0]  dd;
    logic [31:0]  py;
    logic [31:0]  dy;
    logic         no_weight;
    logic [15:0]  amplitude;
    logic [8:0]   time_value;
    logic         last;
  } request_fields;

  request_fields [ENGINES-1:0] captured;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_capture
    logic           capture_clk;
    request_fields  held;

    srr_clock_gate u_gate (
      .clk         (clk),
      .enable      (request_valid[engine]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      held.pp <= sum_pp[engine];
      held.pd <= sum_pd[engine];
      held.dd <= sum_dd[engine];
      held.py <= sum_py[engine];
      held.dy <= sum_dy[engine];
      held.no_weight <= no_weight[engine];
      held.amplitude <= request_amplitude[engine];
      held.time_value <= request_time[engine];
      held.last <= request_last[engine];
    end

    assign captured[engine] = held;
  end
`endif

  // ARBITRATION
  // The grant is registered one cycle ahead, so stage 1 sees a flop on its
  // select lines.
  logic [ENGINES-1:0] later_engines;
  logic [ENGINES-1:0] candidates;

  always_comb begin
    pending_next = (pending & ~grant) | request_valid;
    last_grant_next = last_grant;
    if (|grant) begin
      last_grant_next = engine_index(grant);
    end

    for (int engine = 0; engine < ENGINES; engine++) begin
      later_engines[engine] = ENGINE_BITS'(engine) > last_grant_next;
    end
    candidates = (|(pending_next & later_engines)) ? (pending_next & later_engines) : pending_next;

    grant_next = '0;
`ifdef SRR_COMPACT
    // A request in register 2, 4 or 8 would use its shared odd-stage
    // multipliers in the cycle in which a new one uses those of stage 2.
    if (|grant || stage_valid[2] || stage_valid[4] || stage_valid[8]) begin
      candidates = '0;
    end
`endif
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      if (candidates[engine]) begin
        grant_next = ENGINES'(1) << engine;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      grant <= '0;
      last_grant <= '0;
    end else if (flush) begin
      pending <= '0;
      grant <= '0;
    end else begin
      pending <= pending_next;
      grant <= grant_next;
      last_grant <= last_grant_next;
    end
  end

`ifdef SRR_FAST
  // GRANT COPIES
  // Stage 1's multiplexers read their own copies of the grant, one for each
  // sum bus, so that no select tree sits between the register and the buses.
  localparam int GRANT_COPIES = 6;

  logic [GRANT_COPIES-1:0][ENGINES-1:0] grant_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_copy <= '0;
    end else if (flush) begin
      grant_copy <= '0;
    end else begin
      grant_copy <= {GRANT_COPIES{grant_next}};
    end
  end

`endif

  // STAGE 1: GRANT AND NORMALIZATION
  logic signed [35:0]  selected_pp;
  logic signed [35:0]  selected_pd;
  logic signed [35:0]  selected_dd;
  logic signed [35:0]  selected_py;
  logic signed [35:0]  selected_dy;
  logic                selected_no_weight;
  logic [15:0]         selected_amplitude;
  logic [4:0]          model_scale;
  logic [4:0]          data_scale;
  logic [4:0]          amplitude_length;
  logic [15:0]         amplitude_mantissa;

  always_comb begin
    selected_pp = '0;
    selected_pd = '0;
    selected_dd = '0;
    selected_py = '0;
    selected_dy = '0;
    selected_no_weight = 1'b0;
    selected_amplitude = '0;
`ifdef SRR_FAST
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (grant_copy[0][engine]) begin
        selected_pp = captured[engine].pp;
      end
      if (grant_copy[1][engine]) begin
        selected_pd = captured[engine].pd;
      end
      if (grant_copy[2][engine]) begin
        selected_dd = captured[engine].dd;
      end
      if (grant_copy[3][engine]) begin
        selected_py = 36'($signed(captured[engine].py));
      end
      if (grant_copy[4][engine]) begin
        selected_dy = 36'($signed(captured[engine].dy));
      end
      if (grant_copy[5][engine]) begin
        selected_no_weight = captured[engine].no_weight;
        selected_amplitude = captured[engine].amplitude;
      end
    end
`else
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (grant[engine]) begin
        selected_pp = captured[engine].pp;
        selected_pd = captured[engine].pd;
        selected_dd = captured[engine].dd;
        selected_py = 36'($signed(captured[engine].py));
        selected_dy = 36'($signed(captured[engine].dy));
        selected_no_weight = captured[engine].no_weight;
        selected_amplitude = captured[engine].amplitude;
      end
    end
`endif

    model_scale = scale_for(bit_length(magnitude_bits(selected_pp)
                                       | magnitude_bits(selected_pd)
                                       | magnitude_bits(selected_dd)));
    data_scale = scale_for(bit_length(magnitude_bits(selected_py)
                                      | magnitude_bits(selected_dy)));

    amplitude_length = 5'(bit_length({20'b0, selected_amplitude}));
    amplitude_mantissa = selected_amplitude << (5'd16 - amplitude_length);
  end

  logic signed [15:0]  stage1_a;
  logic signed [15:0]  stage1_c;
  logic signed [15:0]  stage1_e;
  logic signed [15:0]  stage1_u;
  logic signed [15:0]  stage1_z;
  logic [4:0]          stage1_model_scale;
  logic [4:0]          stage1_data_scale;
  logic [4:0]          stage1_amplitude_length;
  logic [15:0]         stage1_amplitude_mantissa;
  logic                stage1_degenerate;

  always_ff @(posedge `SRR_STAGE_CLK(1)) begin
    stage_engine[1] <= engine_index(grant);
    stage1_a <= scaled(selected_pp, model_scale);
    stage1_c <= scaled(selected_pd, model_scale);
    stage1_e <= scaled(selected_dd, model_scale);
    stage1_u <= scaled(selected_py, data_scale);
    stage1_z <= scaled(selected_dy, data_scale);
    stage1_model_scale <= model_scale;
    stage1_data_scale <= data_scale;
    stage1_amplitude_length <= amplitude_length;
    stage1_amplitude_mantissa <= amplitude_mantissa;
    stage1_degenerate <= selected_no_weight | (selected_amplitude == '0);
  end

`ifdef SRR_COMPACT
  // SHARED MULTIPLIERS
  logic               even_use;
  logic signed [15:0] low_value    [6];
  logic [7:0]         low_factor   [6];
  logic signed [23:0] low_product  [6];
  logic [15:0]        high_value   [6];
  logic [7:0]         high_factor  [6];
  logic [23:0]        high_product [6];

`endif
  // STAGE 2: PRODUCT HALVES AND AMPLITUDE SEED
  // Shift counts are kept as 16 minus the final exponent, so that the delta
  // stage shifts right only.
  logic signed [23:0]  stage2_ae_low;
  logic signed [23:0]  stage2_ae_high;
  logic signed [23:0]  stage2_cc_low;
  logic signed [23:0]  stage2_cc_high;
  logic signed [23:0]  stage2_eu_low;
  logic signed [23:0]  stage2_eu_high;
  logic signed [23:0]  stage2_cz_low;
  logic signed [23:0]  stage2_cz_high;
  logic signed [23:0]  stage2_cu_low;
  logic signed [23:0]  stage2_cu_high;
  logic signed [23:0]  stage2_az_low;
  logic signed [23:0]  stage2_az_high;
  logic [15:0]         stage2_amplitude_mantissa;
  logic [15:0]         stage2_amplitude_seed;
  logic signed [7:0]   stage2_amplitude_shift;
  logic signed [7:0]   stage2_delta_shift;
  logic                stage2_degenerate;

`ifdef SRR_COMPACT
  always_ff @(posedge `SRR_STAGE_CLK(2)) begin
    stage_engine[2] <= stage_engine[1];
    stage2_ae_low <= low_product[0];
    stage2_ae_high <= high_product[0];
    stage2_cc_low <= low_product[1];
    stage2_cc_high <= high_product[1];
    stage2_eu_low <= low_product[2];
    stage2_eu_high <= high_product[2];
    stage2_cz_low <= low_product[3];
    stage2_cz_high <= high_product[3];
    stage2_cu_low <= low_product[4];
    stage2_cu_high <= high_product[4];
    stage2_az_low <= low_product[5];
    stage2_az_high <= high_product[5];
    stage2_amplitude_mantissa <= stage1_amplitude_mantissa;
    stage2_amplitude_seed <= SEED[stage1_amplitude_mantissa[14:9]];
    stage2_amplitude_shift <= 8'sd14 + 8'(stage1_model_scale) - 8'(stage1_data_scale);
    stage2_delta_shift <= 8'sd21 + 8'(stage1_amplitude_length) + 8'(stage1_model_scale)
                          - 8'(stage1_data_scale);
    stage2_degenerate <= stage1_degenerate;
  end
`else
  always_ff @(posedge `SRR_STAGE_CLK(2)) begin
    stage_engine[2] <= stage_engine[1];
    stage2_ae_low <= times_unsigned_byte(stage1_a, stage1_e[7:0]);
    stage2_ae_high <= times_signed_byte(stage1_a, stage1_e[15:8]);
    stage2_cc_low <= times_unsigned_byte(stage1_c, stage1_c[7:0]);
    stage2_cc_high <= times_signed_byte(stage1_c, stage1_c[15:8]);
    stage2_eu_low <= times_unsigned_byte(stage1_e, stage1_u[7:0]);
    stage2_eu_high <= times_signed_byte(stage1_e, stage1_u[15:8]);
    stage2_cz_low <= times_unsigned_byte(stage1_c, stage1_z[7:0]);
    stage2_cz_high <= times_signed_byte(stage1_c, stage1_z[15:8]);
    stage2_cu_low <= times_unsigned_byte(stage1_c, stage1_u[7:0]);
    stage2_cu_high <= times_signed_byte(stage1_c, stage1_u[15:8]);
    stage2_az_low <= times_unsigned_byte(stage1_a, stage1_z[7:0]);
    stage2_az_high <= times_signed_byte(stage1_a, stage1_z[15:8]);
    stage2_amplitude_mantissa <= stage1_amplitude_mantissa;
    stage2_amplitude_seed <= SEED[stage1_amplitude_mantissa[14:9]];
    stage2_amplitude_shift <= 8'sd14 + 8'(stage1_model_scale) - 8'(stage1_data_scale);
    stage2_delta_shift <= 8'sd21 + 8'(stage1_amplitude_length) + 8'(stage1_model_scale)
                          - 8'(stage1_data_scale);
    stage2_degenerate <= stage1_degenerate;
  end
`endif

  // STAGE 3: PRODUCTS
  logic signed [31:0]  stage3_ae;
  logic signed [31:0]  stage3_cc;
  logic signed [31:0]  stage3_eu;
  logic signed [31:0]  stage3_cz;
  logic signed [31:0]  stage3_cu;
  logic signed [31:0]  stage3_az;
  logic [23:0]         stage3_amplitude_low;
  logic [23:0]         stage3_amplitude_high;
  logic [15:0]         stage3_amplitude_seed;
  logic signed [7:0]   stage3_amplitude_shift;
  logic signed [7:0]   stage3_delta_shift;
  logic                stage3_degenerate;

`ifdef SRR_COMPACT
  always_ff @(posedge `SRR_STAGE_CLK(3)) begin
    stage_engine[3] <= stage_engine[2];
    stage3_ae <= join_signed(stage2_ae_low, stage2_ae_high);
    stage3_cc <= join_signed(stage2_cc_low, stage2_cc_high);
    stage3_eu <= join_signed(stage2_eu_low, stage2_eu_high);
    stage3_cz <= join_signed(stage2_cz_low, stage2_cz_high);
    stage3_cu <= join_signed(stage2_cu_low, stage2_cu_high);
    stage3_az <= join_signed(stage2_az_low, stage2_az_high);
    stage3_amplitude_low <= high_product[0];
    stage3_amplitude_high <= high_product[1];
    stage3_amplitude_seed <= stage2_amplitude_seed;
    stage3_amplitude_shift <= stage2_amplitude_shift;
    stage3_delta_shift <= stage2_delta_shift;
    stage3_degenerate <= stage2_degenerate;
  end
`else
  always_ff @(posedge `SRR_STAGE_CLK(3)) begin
    stage_engine[3] <= stage_engine[2];
    stage3_ae <= join_signed(stage2_ae_low, stage2_ae_high);
    stage3_cc <= join_signed(stage2_cc_low, stage2_cc_high);
    stage3_eu <= join_signed(stage2_eu_low, stage2_eu_high);
    stage3_cz <= join_signed(stage2_cz_low, stage2_cz_high);
    stage3_cu <= join_signed(stage2_cu_low, stage2_cu_high);
    stage3_az <= join_signed(stage2_az_low, stage2_az_high);
    stage3_amplitude_low <= times_byte(stage2_amplitude_mantissa, stage2_amplitude_seed[7:0]);
    stage3_amplitude_high <= times_byte(stage2_amplitude_mantissa, stage2_amplitude_seed[15:8]);
    stage3_amplitude_seed <= stage2_amplitude_seed;
    stage3_amplitude_shift <= stage2_amplitude_shift;
    stage3_delta_shift <= stage2_delta_shift;
    stage3_degenerate <= stage2_degenerate;
  end
`endif

  // STAGE 4: DETERMINANT AND NUMERATORS
  logic signed [31:0]  stage4_determinant;
  logic signed [31:0]  stage4_numerator_a;
  logic signed [31:0]  stage4_numerator_v;
  logic [15:0]         stage4_amplitude_correction;
  logic [15:0]         stage4_amplitude_seed;
  logic signed [7:0]   stage4_amplitude_shift;
  logic signed [7:0]   stage4_delta_shift;
  logic                stage4_degenerate;

  always_ff @(posedge `SRR_STAGE_CLK(4)) begin
    stage_engine[4] <= stage_engine[3];
    stage4_determinant <= stage3_ae - stage3_cc;
    stage4_numerator_a <= stage3_eu - stage3_cz;
    stage4_numerator_v <= stage3_cu - stage3_az;
    stage4_amplitude_correction <= ~16'(join_unsigned(stage3_amplitude_low,
                                                      stage3_amplitude_high) >> 16);
    stage4_amplitude_seed <= stage3_amplitude_seed;
    stage4_amplitude_shift <= stage3_amplitude_shift;
    stage4_delta_shift <= stage3_delta_shift;
    stage4_degenerate <= stage3_degenerate;
  end

  // STAGE 5: DETERMINANT MANTISSA AND NUMERATOR NORMALIZATION
  logic [5:0]          determinant_length;
  logic [15:0]         determinant_mantissa;
  logic [4:0]          numerator_a_scale;
  logic [4:0]          numerator_v_scale;

  always_comb begin
    determinant_length = bit_length({4'b0, stage4_determinant});
    determinant_mantissa = 16'(32'(stage4_determinant << (6'd32 - determinant_length)) >> 16);
    numerator_a_scale = scale_for(bit_length(magnitude_bits(36'(stage4_numerator_a))));
    numerator_v_scale = scale_for(bit_length(magnitude_bits(36'(stage4_numerator_v))));
  end

  logic [5:0]          stage5_determinant_length;
  logic [15:0]         stage5_determinant_mantissa;
  logic signed [15:0]  stage5_n_a;
  logic signed [15:0]  stage5_n_v;
  logic [4:0]          stage5_e_a;
  logic [4:0]          stage5_e_v;
  logic [23:0]         stage5_amplitude_low;
  logic [23:0]         stage5_amplitude_high;
  logic signed [7:0]   stage5_amplitude_shift;
  logic signed [7:0]   stage5_delta_shift;
  logic                stage5_degenerate;

`ifdef SRR_COMPACT
  always_ff @(posedge `SRR_STAGE_CLK(5)) begin
    stage_engine[5] <= stage_engine[4];
    stage5_determinant_length <= determinant_length;
    stage5_determinant_mantissa <= determinant_mantissa;
    stage5_n_a <= scaled(36'(stage4_numerator_a), numerator_a_scale);
    stage5_n_v <= scaled(36'(stage4_numerator_v), numerator_v_scale);
    stage5_e_a <= numerator_a_scale;
    stage5_e_v <= numerator_v_scale;
    stage5_amplitude_low <= high_product[2];
    stage5_amplitude_high <= high_product[3];
    stage5_amplitude_shift <= stage4_amplitude_shift;
    stage5_delta_shift <= stage4_delta_shift;
    stage5_degenerate <= stage4_degenerate | (stage4_determinant <= 0);
  end
`else
  always_ff @(posedge `SRR_STAGE_CLK(5)) begin
    stage_engine[5] <= stage_engine[4];
    stage5_determinant_length <= determinant_length;
    stage5_determinant_mantissa <= determinant_mantissa;
    stage5_n_a <= scaled(36'(stage4_numerator_a), numerator_a_scale);
    stage5_n_v <= scaled(36'(stage4_numerator_v), numerator_v_scale);
    stage5_e_a <= numerator_a_scale;
    stage5_e_v <= numerator_v_scale;
    stage5_amplitude_low <= times_byte(stage4_amplitude_seed, stage4_amplitude_correction[7:0]);
    stage5_amplitude_high <= times_byte(stage4_amplitude_seed, stage4_amplitude_correction[15:8]);
    stage5_amplitude_shift <= stage4_amplitude_shift;
    stage5_delta_shift <= stage4_delta_shift;
    stage5_degenerate <= stage4_degenerate | (stage4_determinant <= 0);
  end
`endif

  // STAGE 6: DETERMINANT SEED AND AMPLITUDE RECIPROCAL
  logic signed [7:0]   amplitude_shift_full;

  assign amplitude_shift_full = stage5_amplitude_shift + 8'(stage5_determinant_length)
                                - 8'(stage5_e_a);

  logic [15:0]         stage6_determinant_mantissa;
  logic [15:0]         stage6_determinant_seed;
  logic [15:0]         stage6_amplitude_reciprocal;
  logic signed [15:0]  stage6_n_a;
  logic signed [15:0]  stage6_n_v;
  logic [5:0]          stage6_amplitude_shift;
  logic signed [7:0]   stage6_delta_shift;
  logic                stage6_degenerate;

  always_ff @(posedge `SRR_STAGE_CLK(6)) begin
    stage_engine[6] <= stage_engine[5];
    stage6_determinant_mantissa <= stage5_determinant_mantissa;
    stage6_determinant_seed <= SEED[stage5_determinant_mantissa[14:9]];
    stage6_amplitude_reciprocal <= reciprocal_limit(stage5_amplitude_low, stage5_amplitude_high);
    stage6_n_a <= stage5_n_a;
    stage6_n_v <= stage5_n_v;
    stage6_amplitude_shift <= shift_limit(amplitude_shift_full);
    stage6_delta_shift <= stage5_delta_shift + 8'(stage5_determinant_length) - 8'(stage5_e_v);
    stage6_degenerate <= stage5_degenerate;
  end

  // STAGE 7: DETERMINANT SEED PRODUCT AND VELOCITY PRODUCT HALVES
  logic [23:0]         stage7_determinant_low;
  logic [23:0]         stage7_determinant_high;
  logic [15:0]         stage7_determinant_seed;
  logic signed [23:0]  stage7_velocity_low;
  logic signed [23:0]  stage7_velocity_high;
  logic signed [15:0]  stage7_n_a;
  logic [5:0]          stage7_amplitude_shift;
  logic signed [7:0]   stage7_delta_shift;
  logic                stage7_degenerate;

`ifdef SRR_COMPACT
  always_ff @(posedge `SRR_STAGE_CLK(7)) begin
    stage_engine[7] <= stage_engine[6];
    stage7_determinant_low <= high_product[4];
    stage7_determinant_high <= high_product[5];
    stage7_determinant_seed <= stage6_determinant_seed;
    stage7_velocity_low <= low_product[0];
    stage7_velocity_high <= low_product[1];
    stage7_n_a <= stage6_n_a;
    stage7_amplitude_shift <= stage6_amplitude_shift;
    stage7_delta_shift <= stage6_delta_shift;
    stage7_degenerate <= stage6_degenerate;
  end
`else
  always_ff @(posedge `SRR_STAGE_CLK(7)) begin
    stage_engine[7] <= stage_engine[6];
    stage7_determinant_low <= times_byte(stage6_determinant_mantissa, stage6_determinant_seed[7:0]);
    stage7_determinant_high <= times_byte(stage6_determinant_mantissa, stage6_determinant_seed[15:8]);
    stage7_determinant_seed <= stage6_determinant_seed;
    stage7_velocity_low <= times_unsigned_byte(stage6_n_v, stage6_amplitude_reciprocal[7:0]);
    stage7_velocity_high <= times_unsigned_byte(stage6_n_v, stage6_amplitude_reciprocal[15:8]);
    stage7_n_a <= stage6_n_a;
    stage7_amplitude_shift <= stage6_amplitude_shift;
    stage7_delta_shift <= stage6_delta_shift;
    stage7_degenerate <= stage6_degenerate;
  end
`endif

  // STAGE 8: DETERMINANT CORRECTION AND VELOCITY PRODUCT
  logic [15:0]         stage8_determinant_correction;
  logic [15:0]         stage8_determinant_seed;
  logic signed [31:0]  stage8_velocity;
  logic signed [15:0]  stage8_n_a;
  logic [5:0]          stage8_amplitude_shift;
  logic signed [7:0]   stage8_delta_shift;
  logic                stage8_degenerate;

  always_ff @(posedge `SRR_STAGE_CLK(8)) begin
    stage_engine[8] <= stage_engine[7];
    stage8_determinant_correction <= ~16'(join_unsigned(stage7_determinant_low,
                                                        stage7_determinant_high) >> 16);
    stage8_determinant_seed <= stage7_determinant_seed;
    stage8_velocity <= join_signed(stage7_velocity_low, stage7_velocity_high);
    stage8_n_a <= stage7_n_a;
    stage8_amplitude_shift <= stage7_amplitude_shift;
    stage8_delta_shift <= stage7_delta_shift;
    stage8_degenerate <= stage7_degenerate;
  end

  // STAGE 9: DETERMINANT RECIPROCAL HALVES AND VELOCITY NORMALIZATION
  logic [4:0]          velocity_scale;

  assign velocity_scale = scale_for(bit_length(magnitude_bits(36'(stage8_velocity))));

  logic [23:0]         stage9_determinant_low;
  logic [23:0]         stage9_determinant_high;
  logic signed [15:0]  stage9_n_a;
  logic signed [15:0]  stage9_n_q;
  logic [4:0]          stage9_e_q;
  logic [5:0]          stage9_amplitude_shift;
  logic signed [7:0]   stage9_delta_shift;
  logic                stage9_degenerate;

  always_ff @(posedge `SRR_STAGE_CLK(9)) begin
    stage_engine[9] <= stage_engine[8];
    stage9_determinant_low <= times_byte(stage8_determinant_seed, stage8_determinant_correction[7:0]);
    stage9_determinant_high <= times_byte(stage8_determinant_seed, stage8_determinant_correction[15:8]);
    stage9_n_a <= stage8_n_a;
    stage9_n_q <= scaled(36'(stage8_velocity), velocity_scale);
    stage9_e_q <= velocity_scale;
    stage9_amplitude_shift <= stage8_amplitude_shift;
    stage9_delta_shift <= stage8_delta_shift;
    stage9_degenerate <= stage8_degenerate;
  end

  // STAGE 10: DETERMINANT RECIPROCAL AND SHIFT COUNTS
  logic [15:0]         stage10_determinant_reciprocal;
  logic signed [15:0]  stage10_n_a;
  logic signed [15:0]  stage10_n_q;
  logic [5:0]          stage10_amplitude_shift;
  logic [5:0]          stage10_delta_shift;
  logic                stage10_degenerate;

  always_ff @(posedge `SRR_STAGE_CLK(10)) begin
    stage_engine[10] <= stage_engine[9];
    stage10_determinant_reciprocal <= reciprocal_limit(stage9_determinant_low,
                                                       stage9_determinant_high);
    stage10_n_a <= stage9_n_a;
    stage10_n_q <= stage9_n_q;
    stage10_amplitude_shift <= stage9_amplitude_shift;
    stage10_delta_shift <= shift_limit(stage9_delta_shift - 8'(stage9_e_q));
    stage10_degenerate <= stage9_degenerate;
  end

`ifdef SRR_COMPACT
  // OPERAND SELECTION
  // Register 1 holds a request only while registers 2, 4, 6 and 10 are empty,
  // so each multiplier serves stage 2 then and its odd stage otherwise.
  assign even_use = stage_valid[1];

`ifdef SRR_FAST
  // Each multiplier pair reads its own copy of stage_valid[1], loaded from the
  // same value, so that the operand selects need no buffer tree.
  logic [5:0] lane_even_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_even_use <= '0;
    end else if (flush) begin
      lane_even_use <= '0;
    end else begin
      lane_even_use <= {6{|grant}};
    end
  end

  logic signed [15:0] even_low_value   [6];
  logic [7:0]         even_low_factor  [6];
  logic [15:0]        even_high_value  [6];
  logic [7:0]         even_high_factor [6];
  logic signed [15:0] odd_low_value    [6];
  logic [7:0]         odd_low_factor   [6];
  logic [15:0]        odd_high_value   [6];
  logic [7:0]         odd_high_factor  [6];

  always_comb begin
    even_low_value = '{stage1_a, stage1_c, stage1_e, stage1_c, stage1_c, stage1_a};
    even_low_factor = '{stage1_e[7:0], stage1_c[7:0], stage1_u[7:0],
                        stage1_z[7:0], stage1_u[7:0], stage1_z[7:0]};
    even_high_value = '{stage1_a, stage1_c, stage1_e, stage1_c, stage1_c, stage1_a};
    even_high_factor = '{stage1_e[15:8], stage1_c[15:8], stage1_u[15:8],
                         stage1_z[15:8], stage1_u[15:8], stage1_z[15:8]};
    odd_low_value = '{stage6_n_v, stage6_n_v, stage10_n_a, stage10_n_a, stage10_n_q, stage10_n_q};
    odd_low_factor = '{stage6_amplitude_reciprocal[7:0], stage6_amplitude_reciprocal[15:8],
                       stage10_determinant_reciprocal[7:0], stage10_determinant_reciprocal[15:8],
                       stage10_determinant_reciprocal[7:0], stage10_determinant_reciprocal[15:8]};
    odd_high_value = '{stage2_amplitude_mantissa, stage2_amplitude_mantissa,
                       stage4_amplitude_seed, stage4_amplitude_seed,
                       stage6_determinant_mantissa, stage6_determinant_mantissa};
    odd_high_factor = '{stage2_amplitude_seed[7:0], stage2_amplitude_seed[15:8],
                        stage4_amplitude_correction[7:0], stage4_amplitude_correction[15:8],
                        stage6_determinant_seed[7:0], stage6_determinant_seed[15:8]};

    for (int index = 0; index < 6; index++) begin
      low_value[index] = lane_even_use[index] ? even_low_value[index] : odd_low_value[index];
      low_factor[index] = lane_even_use[index] ? even_low_factor[index] : odd_low_factor[index];
      high_value[index] = lane_even_use[index] ? even_high_value[index] : odd_high_value[index];
      high_factor[index] = lane_even_use[index] ? even_high_factor[index] : odd_high_factor[index];
      low_product[index] = times_unsigned_byte(low_value[index], low_factor[index]);
      high_product[index] = times_either_byte(high_value[index], high_factor[index], lane_even_use[index]);
    end
  end
`else
  always_comb begin
    if (even_use) begin
      low_value = '{stage1_a, stage1_c, stage1_e, stage1_c, stage1_c, stage1_a};
      low_factor = '{stage1_e[7:0], stage1_c[7:0], stage1_u[7:0],
                     stage1_z[7:0], stage1_u[7:0], stage1_z[7:0]};
      high_value = '{stage1_a, stage1_c, stage1_e, stage1_c, stage1_c, stage1_a};
      high_factor = '{stage1_e[15:8], stage1_c[15:8], stage1_u[15:8],
                      stage1_z[15:8], stage1_u[15:8], stage1_z[15:8]};
    end else begin
      low_value = '{stage6_n_v, stage6_n_v, stage10_n_a, stage10_n_a, stage10_n_q, stage10_n_q};
      low_factor = '{stage6_amplitude_reciprocal[7:0], stage6_amplitude_reciprocal[15:8],
                     stage10_determinant_reciprocal[7:0], stage10_determinant_reciprocal[15:8],
                     stage10_determinant_reciprocal[7:0], stage10_determinant_reciprocal[15:8]};
      high_value = '{stage2_amplitude_mantissa, stage2_amplitude_mantissa,
                     stage4_amplitude_seed, stage4_amplitude_seed,
                     stage6_determinant_mantissa, stage6_determinant_mantissa};
      high_factor = '{stage2_amplitude_seed[7:0], stage2_amplitude_seed[15:8],
                      stage4_amplitude_correction[7:0], stage4_amplitude_correction[15:8],
                      stage6_determinant_seed[7:0], stage6_determinant_seed[15:8]};
    end

    for (int index = 0; index < 6; index++) begin
      low_product[index] = times_unsigned_byte(low_value[index], low_factor[index]);
      high_product[index] = times_either_byte(high_value[index], high_factor[index], even_use);
    end
  end
`endif

`endif
  // STAGE 11: DELTA PRODUCT HALVES
  logic signed [23:0]  stage11_amplitude_low;
  logic signed [23:0]  stage11_amplitude_high;
  logic signed [23:0]  stage11_delta_low;
  logic signed [23:0]  stage11_delta_high;
  logic [5:0]          stage11_amplitude_shift;
  logic [5:0]          stage11_delta_shift;
  logic                stage11_degenerate;

`ifdef SRR_COMPACT
  always_ff @(posedge `SRR_STAGE_CLK(11)) begin
    stage_engine[11] <= stage_engine[10];
    stage11_amplitude_low <= low_product[2];
    stage11_amplitude_high <= low_product[3];
    stage11_delta_low <= low_product[4];
    stage11_delta_high <= low_product[5];
    stage11_amplitude_shift <= stage10_amplitude_shift;
    stage11_delta_shift <= stage10_delta_shift;
    stage11_degenerate <= stage10_degenerate;
  end
`else
  always_ff @(posedge `SRR_STAGE_CLK(11)) begin
    stage_engine[11] <= stage_engine[10];
    stage11_amplitude_low <= times_unsigned_byte(stage10_n_a, stage10_determinant_reciprocal[7:0]);
    stage11_amplitude_high <= times_unsigned_byte(stage10_n_a, stage10_determinant_reciprocal[15:8]);
    stage11_delta_low <= times_unsigned_byte(stage10_n_q, stage10_determinant_reciprocal[7:0]);
    stage11_delta_high <= times_unsigned_byte(stage10_n_q, stage10_determinant_reciprocal[15:8]);
    stage11_amplitude_shift <= stage10_amplitude_shift;
    stage11_delta_shift <= stage10_delta_shift;
    stage11_degenerate <= stage10_degenerate;
  end
`endif

  // STAGE 12: DELTA REGISTER
  // Both products are placed 16 bits up and shifted right by 16 minus their
  // exponent. The result saturates when a product bit at or above the shift
  // count differs from the sign.
  logic signed [31:0]  amplitude_product;
  logic signed [31:0]  delta_product;
  logic [15:0]         amplitude_shifted;
  logic [15:0]         delta_shifted;
  logic [32:0]         amplitude_window;
  logic [32:0]         delta_window;
  logic [15:0]         amplitude_result;
  logic signed [15:0]  delta_result;

  always_comb begin
    amplitude_product = join_signed(stage11_amplitude_low, stage11_amplitude_high);
    delta_product = join_signed(stage11_delta_low, stage11_delta_high);
    amplitude_shifted = 16'({amplitude_product, 16'b0} >> stage11_amplitude_shift);
    delta_shifted = 16'($signed({delta_product, 16'b0}) >>> stage11_delta_shift);
    amplitude_window = {1'b0, amplitude_product} & ~((33'd1 << stage11_amplitude_shift) - 33'd1);
    delta_window = ({delta_product, 1'b0} ^ {33{delta_product[31]}})
                   & ~((33'd1 << stage11_delta_shift) - 33'd1);

    if (amplitude_product[31]) begin
      amplitude_result = '0;
    end else if (|amplitude_window) begin
      amplitude_result = 16'hffff;
    end else begin
      amplitude_result = amplitude_shifted;
    end

    if (|delta_window) begin
      delta_result = delta_product[31] ? 16'sh8000 : 16'sh7fff;
    end else begin
      delta_result = delta_shifted;
    end
  end

  logic [15:0]         finished_amplitude;
  logic [8:0]          finished_time;
  logic                finished_last;

  always_comb begin
    finished_amplitude = '0;
    finished_time = '0;
    finished_last = 1'b0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (stage_engine[11] == ENGINE_BITS'(engine)) begin
        finished_amplitude = captured[engine].amplitude;
        finished_time = captured[engine].time_value;
        finished_last = captured[engine].last;
      end
    end
  end

  logic [15:0]         stage12_amplitude;
  logic signed [15:0]  stage12_delta;
  logic [8:0]          stage12_time;
  logic                stage12_last;
  logic                stage12_degenerate;

  always_ff @(posedge `SRR_STAGE_CLK(12)) begin
    stage_engine[12] <= stage_engine[11];
    stage12_amplitude <= stage11_degenerate ? finished_amplitude : amplitude_result;
    stage12_delta <= stage11_degenerate ? 16'sd0 : delta_result;
    stage12_time <= finished_time;
    stage12_last <= finished_last;
    stage12_degenerate <= stage11_degenerate;
  end

  // STAGE VALID BITS
  logic [ENGINES-1:0] response_next;

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      response_next[engine] = stage_valid[12] && (stage_engine[12] == ENGINE_BITS'(engine));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      response_valid <= '0;
      report_write <= 1'b0;
    end else if (flush) begin
      stage_valid <= '0;
      response_valid <= '0;
      report_write <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[11:1], |grant};
      response_valid <= response_next;
      report_write <= stage_valid[12] & stage12_last;
    end
  end

  // STAGE 13: UPDATE REGISTER
  // The rounded time comes from a second adder beside the first, which
  // already adds the half step, so the clamp selects both results at once.
  logic signed [16:0]  time_sum;
  logic [9:0]          time_rounded;
  logic                time_below;
  logic                time_above;
  logic [12:0]         time_clamped;
  logic [8:0]          time_next;
  logic signed [15:0]  time_update;

`ifdef SRR_TIME_CLAMP
  // The respin limits each update to half a sample either way.
  always_comb begin
    if (stage12_delta > 16'sd128) begin
      time_update = 16'sd128;
    end else if (stage12_delta < -16'sd128) begin
      time_update = -16'sd128;
    end else begin
      time_update = stage12_delta;
    end
  end
`else
  assign time_update = stage12_delta;
`endif

  always_comb begin
    time_sum = $signed({4'b0, stage12_time, 4'b0}) + 17'(time_update);
    time_rounded = 10'(($signed({4'b0, stage12_time, 4'b1000}) + 17'(time_update)) >>> 4);
    time_below = time_sum[16];
    time_above = !time_sum[16] && (time_sum[15:13] != '0);

    if (time_below) begin
      time_clamped = '0;
    end else if (time_above) begin
      time_clamped = 13'd8191;
    end else begin
      time_clamped = time_sum[12:0];
    end

    if (time_below) begin
      time_next = '0;
    end else if (time_above || time_rounded[9]) begin
      time_next = 9'd511;
    end else begin
      time_next = time_rounded[8:0];
    end
  end

  logic [7:0]          selected_slot;
  logic [3:0]          selected_channel;
  logic [31:0]         selected_timestamp;
  logic                selected_clipped;
  logic [1:0]          selected_flags;

  always_comb begin
    selected_slot = '0;
    selected_channel = '0;
    selected_timestamp = '0;
    selected_clipped = 1'b0;
    selected_flags = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (stage_engine[12] == ENGINE_BITS'(engine)) begin
        selected_slot = tag_slot[engine];
        selected_channel = tag_channel[engine];
        selected_timestamp = tag_timestamp[engine];
        selected_clipped = tag_clipped[engine];
        selected_flags = tag_flags[engine];
      end
    end
  end

  logic [12:0]         report_time;
  logic [7:0]          report_tag_slot;
  logic [3:0]          report_channel;
  logic [31:0]         report_timestamp;
  logic                report_clipped;
  logic [1:0]          report_earlier_flags;

  always_ff @(posedge `SRR_STAGE_CLK(13)) begin
    response_amplitude <= stage12_amplitude;
    response_time <= time_next;
    response_flags <= {time_below | time_above, stage12_degenerate};
    response_last <= stage12_last;
    report_time <= time_clamped;
    report_tag_slot <= selected_slot;
    report_channel <= selected_channel;
    report_timestamp <= selected_timestamp;
    report_clipped <= selected_clipped;
    report_earlier_flags <= selected_flags;
  end

  // REPORT FORMATTING
  logic reserved_bit;

  // Bit 63 has a tie cell of its own, so a spare flop can later take its net
  // in metal only.
  sg13g2_tielo u_reserved_tie (
    .L_LO (reserved_bit)
  );

`ifdef SRR_UPDATE_FLAG
  // The respin's flag flop is a spare on the free-running clock. It loads with
  // the update register whenever stage 12 is valid, and the queue reads it only
  // in the cycle after such a load.
  logic large_update;

  always_ff @(posedge clk) begin
    large_update <= (time_update > 16'sd16) || (time_update < -16'sd16);
  end

  assign report_data[63] = large_update;
`else
  assign report_data[63] = reserved_bit;
`endif

  assign report_slot = report_tag_slot;
  assign report_data[62] = report_earlier_flags[1] | response_flags[1];
  assign report_data[61] = report_earlier_flags[0] | response_flags[0];
  assign report_data[60] = report_clipped;
  assign report_data[59:56] = report_channel;
  assign report_data[55:40] = response_amplitude;
  assign report_data[39:8] = report_timestamp + {27'b0, report_time[12:8]};
  assign report_data[7:0] = report_time[7:0];

  // ASSERTIONS
  // The disable condition is a net of its own, so that lint does not count
  // it as a synchronous use of the asynchronous reset. An unknown reset before
  // the first clock edges counts as reset.
  logic               in_reset;
  logic [ENGINES-1:0] engine_busy;

  assign in_reset = rst_n !== 1'b1;

  always_comb begin
    engine_busy = pending | response_valid;
    for (int stage = 1; stage <= 12; stage++) begin
      if (stage_valid[stage]) begin
        engine_busy[stage_engine[stage]] = 1'b1;
      end
    end
  end

  last_grant_follows : assert property (@(posedge clk) disable iff (in_reset)
    last_grant == $past((|grant && !flush) ? engine_index(grant) : last_grant))
    else $error("round-robin pointer does not name the last grant");

  grant_pending : assert property (@(posedge clk) disable iff (in_reset)
    (grant & ~pending) == '0)
    else $error("grant to an engine without a pending request");

  one_response : assert property (@(posedge clk) disable iff (in_reset)
    $onehot0(response_valid))
    else $error("more than one response in a cycle");

  report_after_update : assert property (@(posedge clk) disable iff (in_reset)
    report_write == $past(stage_valid[12] && stage12_last && !flush))
    else $error("report write not one cycle after a final update");

  report_with_response : assert property (@(posedge clk) disable iff (in_reset)
    report_write == ((|response_valid) && response_last))
    else $error("report write without the final response");

  request_when_idle : assert property (@(posedge clk) disable iff (in_reset)
    (request_valid & engine_busy) == '0)
    else $error("request from an engine that is still waiting");

`ifdef SRR_MERGED_MEMORIES
  // The report queue writes a report's high word in the cycle after it.
  report_write_spacing : assert property (@(posedge clk) disable iff (in_reset)
    report_write |=> !report_write)
    else $error("reports written on consecutive cycles");
`endif

`ifdef SRR_LOW_POWER
  // A pipeline register loads exactly in the cycle before its valid bit rises.
  stage_loads : assert property (@(posedge clk) disable iff (in_reset)
    stage_valid == $past(stage_load[12:1] & {12{!flush}}))
    else $error("pipeline register loaded without a request");

  update_load : assert property (@(posedge clk) disable iff (in_reset)
    (|response_valid) == $past(stage_load[13] && !flush))
    else $error("update register loaded without a result");

`endif
`ifdef SRR_COMPACT
  logic [ENGINES-1:0] waiting;
  logic               odd_uses;

  assign waiting = pending & ~grant;
  assign odd_uses = stage_valid[2] | stage_valid[4] | stage_valid[6] | stage_valid[10];

  shared_multiplier : assert property (@(posedge clk) disable iff (in_reset)
    !(stage_valid[1] && odd_uses))
    else $error("two requests on the shared multipliers");

`ifdef SRR_FAST
  select_copies : assert property (@(posedge clk) disable iff (in_reset)
    grant_copy == {GRANT_COPIES{grant}} && lane_even_use == {6{stage_valid[1]}})
    else $error("a copy of the grant or of stage_valid[1] differs from its register");
`endif

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_wait
    grant_wait_bound : assert property (@(posedge clk) disable iff (in_reset || flush)
      !(waiting[engine] && $past(waiting[engine], 1) && $past(waiting[engine], 2)
        && $past(waiting[engine], 3) && $past(waiting[engine], 4)))
      else $error("request waited five cycles for its grant");

    longest_wait : cover property (@(posedge clk) disable iff (in_reset || flush)
      waiting[engine] && $past(waiting[engine], 1) && $past(waiting[engine], 2)
        && $past(waiting[engine], 3) && !$past(waiting[engine], 4));
  end

  three_requests : cover property (@(posedge clk) disable iff (in_reset || flush)
    &request_valid);

  parity_wait : cover property (@(posedge clk) disable iff (in_reset || flush)
    |(request_valid & ~pending) && !(|grant) && |{stage_valid[2], stage_valid[4], stage_valid[8]});
`endif

`undef SRR_STAGE_CLK
endmodule
