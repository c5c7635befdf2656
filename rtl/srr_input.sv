// Input unit: echo link capture, beat FIFO, framing and window dispatch.
module srr_input
  import srr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               table_rst_n,
  input  logic               flush,
  input  logic               scan_en,

  input  logic               echo_valid,
  input  logic [63:0]        echo_data,
  output logic               echo_ready,

  input  logic               alloc_ready,
  input  logic [7:0]         alloc_slot,
  output logic               alloc,

  output logic [ENGINES-1:0] buffer_write,
  output logic [4:0]         buffer_word,
  output logic [15:0]        buffer_data,
  output logic [ENGINES-1:0] window_commit,
  output logic [7:0]         window_slot,
  output logic [3:0]         window_channel,
  output logic [31:0]        window_timestamp,
  input  logic [ENGINES-1:0] buffer_free,
  input  logic [ENGINES-1:0] engine_idle,

  output logic               table_write,
  output logic               table_select,
  output logic [7:0]         table_address,
  output logic [15:0]        table_data,
`ifdef SRR_MBIST
  input  logic               queue_drained,
  input  logic               test_finish,
  output logic               test_start,
`endif
  output logic [9:0]         clip_level
);

  localparam int DEPTH = 12;
  localparam logic [3:0] LAST_ENTRY = 4'(DEPTH - 1);
  localparam logic [4:0] DEPTH_BEATS = 5'(DEPTH);
  localparam logic [1:0] HOLD_OFF = 2'd3;   // cycles the engines' status lags a commit
  localparam logic [ENGINE_BITS-1:0] LAST_ENGINE = ENGINE_BITS'(ENGINES - 1);

`ifdef SRR_MBIST
  // A memory test request is a reserved header with a code in bits 61:0.
  localparam logic [61:0] TEST_CODE = 62'h4d42_5354;

  typedef enum logic [2:0] {
    WINDOW_HEADER,
    WINDOW_DATA,
    CONFIGURATION_HEADER,
    CONFIGURATION_DATA,
    RESERVED,
    TEST_REQUEST
  } beat_kind_t;

  typedef enum logic [1:0] {
    DISPATCH_HEADER,
    DISPATCH_WINDOW,
    DISPATCH_TABLE,
    DISPATCH_TEST
  } dispatch_state_t;
`else
  typedef enum logic [2:0] {
    WINDOW_HEADER,
    WINDOW_DATA,
    CONFIGURATION_HEADER,
    CONFIGURATION_DATA,
    RESERVED
  } beat_kind_t;

  typedef enum logic [1:0] {
    DISPATCH_HEADER,
    DISPATCH_WINDOW,
    DISPATCH_TABLE
  } dispatch_state_t;
`endif

  // PIN REGISTER
  // The detector leaves less than half a period, so the echo inputs go
  // straight into flops and echo_ready is decided from registered state only.
  logic [63:0] pin_data;
  logic        pin_valid;
  logic        pin_flush;   // flush was high when the beat was accepted
  logic [3:0]  fifo_count;
  logic [4:0]  held_beats;
`ifdef SRR_MBIST
  logic        test_hold;   // a request at the head or its test running
`endif

  always_ff @(posedge clk) begin
    pin_data <= echo_data;
  end

  assign held_beats = 5'(fifo_count) + 5'(pin_valid) + 5'(echo_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_flush <= 1'b0;
      echo_ready <= 1'b0;
    end else begin
      pin_valid <= echo_valid & echo_ready;
      pin_flush <= flush;
`ifdef SRR_MBIST
      echo_ready <= !flush && !test_hold && (held_beats + 5'd1 <= DEPTH_BEATS);
`else
      echo_ready <= !flush && (held_beats + 5'd1 <= DEPTH_BEATS);
`endif
    end
  end

  // FRAMING
  logic [6:0]  frame_remaining;   // data beats still to come in this packet
  logic        frame_window;
  logic        frame_live;
  logic        pin_header;
  beat_kind_t  pin_kind;
  logic        pin_live;

  assign pin_header = (frame_remaining == 7'd0);

  always_comb begin
    if (pin_header) begin
      case (pin_data[63:62])
        2'd0: pin_kind = WINDOW_HEADER;
        2'd1: pin_kind = CONFIGURATION_HEADER;
        2'd2: pin_kind = CONFIGURATION_HEADER;
`ifdef SRR_MBIST
        default: pin_kind = (pin_data[61:0] == TEST_CODE) ? TEST_REQUEST : RESERVED;
`else
        default: pin_kind = RESERVED;
`endif
      endcase
    end else if (frame_window) begin
      pin_kind = WINDOW_DATA;
    end else begin
      pin_kind = CONFIGURATION_DATA;
    end
  end

  // A header accepted in a flush cycle starts a dropped window, and so does
  // one whose push meets the flush.
  assign pin_live = !flush && (pin_header ? !pin_flush : frame_live);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_remaining <= 7'd0;
      frame_window <= 1'b0;
      frame_live <= 1'b0;
    end else begin
      if (pin_valid && pin_header) begin
        frame_window <= (pin_data[63:62] == 2'd0);
        case (pin_data[63:62])
          2'd0: frame_remaining <= 7'd8;
          2'd1: frame_remaining <= 7'(pin_data[37:32]) + 7'd1;
          default: frame_remaining <= 7'd0;
        endcase
      end else if (pin_valid) begin
        frame_remaining <= frame_remaining - 7'd1;
      end

      if (flush) begin
        frame_live <= 1'b0;
      end else if (pin_valid && pin_kind == WINDOW_HEADER) begin
        frame_live <= pin_live;
      end
    end
  end

  // BEAT FIFO
  logic [3:0]              write_pointer;
  logic [3:0]              read_pointer;
  logic                    pop;
  logic [DEPTH-1:0]        entry_load;
  logic [DEPTH-1:0]        entry_clk;
  logic [DEPTH-1:0]        entry_live;
  logic [DEPTH-1:0][63:0]  entry_data;
  beat_kind_t              entry_kind [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [63:0] data;
    beat_kind_t  kind;

    assign entry_load[i] = pin_valid && (write_pointer == 4'(i));

    srr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data <= pin_data;
      kind <= pin_kind;
    end

    assign entry_data[i] = data;
    assign entry_kind[i] = kind;
  end

  // Flush drops every window beat held, but not the framing or the
  // configuration beats, whose live bit is never looked at.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_live <= '0;
    end else if (flush) begin
      entry_live <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_load[i]) begin
          entry_live[i] <= pin_live;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fifo_count <= 4'd0;
    end else begin
      if (pin_valid) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? 4'd0 : write_pointer + 4'd1;
      end

      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? 4'd0 : read_pointer + 4'd1;
      end

      fifo_count <= fifo_count + 4'(pin_valid) - 4'(pop);
    end
  end

  // FIFO HEAD
  logic        head_valid;
  logic [63:0] head_data;
  beat_kind_t  head_kind;
  logic        head_live;
  logic [4:0]  word_index;
  logic [15:0] head_word;

  assign head_valid = (fifo_count != 4'd0);

  always_comb begin
    head_data = '0;
    head_kind = RESERVED;
    head_live = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == 4'(i)) begin
        head_data = entry_data[i];
        head_kind = entry_kind[i];
        head_live = entry_live[i];
      end
    end
  end

  assign head_word = head_data[{word_index[1:0], 4'd0} +: 16];

  // ENGINE CHOICE
  // The engines register their status, so an engine is neither chosen nor
  // counted as idle until HOLD_OFF cycles after a commit to it.
  logic [ENGINES-1:0][1:0]   hold_off;
  logic [ENGINES-1:0]        engine_ready;
  logic [ENGINE_BITS-1:0]    last_engine;
  logic [ENGINE_BITS-1:0]    next_engine;
  logic                      engine_found;
  logic                      engines_settled;
  logic                      all_idle;

  always_comb begin
    for (int i = 0; i < ENGINES; i++) begin
      engine_ready[i] = buffer_free[i] && (hold_off[i] == 2'd0);
    end
  end

  assign engines_settled = (hold_off == '0);
  assign all_idle = (&engine_idle) && engines_settled;

  // Round robin from the engine after the last one used. The scan runs
  // backwards so that the nearest ready engine is written last.
  always_comb begin
    int candidate;

    engine_found = 1'b0;
    next_engine = last_engine;
    for (int step = ENGINES; step >= 1; step--) begin
      candidate = int'(last_engine) + step;
      for (int i = 0; i < ENGINES; i++) begin
        if (engine_ready[i] && (candidate == i || candidate == i + ENGINES)) begin
          engine_found = 1'b1;
          next_engine = ENGINE_BITS'(i);
        end
      end
    end
  end

  // DISPATCHER
  dispatch_state_t  state;
  logic [5:0]       table_beats;   // table beats left after the current one
  logic             window_start;
  logic             window_word;
  logic             window_abort;
  logic             table_start;
  logic             table_word;
  logic             table_abort;
  logic             clip_load;
  logic             window_beat;
`ifdef SRR_MBIST
  logic             test_request;
`endif

  assign window_beat = head_valid && head_kind == WINDOW_DATA && head_live;

  always_comb begin
    window_start = 1'b0;
    window_word = 1'b0;
    window_abort = 1'b0;
    table_start = 1'b0;
    table_word = 1'b0;
    table_abort = 1'b0;
    clip_load = 1'b0;
    pop = 1'b0;
`ifdef SRR_MBIST
    test_start = 1'b0;
`endif

    case (state)
      DISPATCH_HEADER: begin
        if (head_valid) begin
          case (head_kind)
            WINDOW_HEADER: begin
              if (!head_live) begin
                pop = 1'b1;
              end else if (!flush && alloc_ready && engine_found) begin
                window_start = 1'b1;
                pop = 1'b1;
              end
            end
            CONFIGURATION_HEADER: begin
              if (all_idle) begin
                table_start = (head_data[63:62] == 2'd1);
                clip_load = (head_data[63:62] == 2'd2);
                pop = 1'b1;
              end
            end
`ifdef SRR_MBIST
            // A request waits for idle engines, a drained queue, a slot and
            // an empty table port register, so that no macro is in use when
            // the test takes its ports. The engines' table pins take that
            // register's word one edge later and the BIST enables switch two
            // edges after the start, so a table's last write ends a cycle
            // before they do.
            TEST_REQUEST: begin
              if (!flush && all_idle && queue_drained && alloc_ready && !table_write) begin
                test_start = 1'b1;
                pop = 1'b1;
              end
            end
`endif
            default: begin
              pop = 1'b1;
            end
          endcase
        end
      end
      DISPATCH_WINDOW: begin
        window_abort = flush || (head_valid && !window_beat);
        window_word = window_beat && !flush;
        pop = window_word && (word_index[1:0] == 2'd3);
      end
      DISPATCH_TABLE: begin
        table_abort = head_valid && head_kind != CONFIGURATION_DATA;
        table_word = head_valid && head_kind == CONFIGURATION_DATA;
        pop = table_word && (word_index[1:0] == 2'd3);
      end
`ifdef SRR_MBIST
      DISPATCH_TEST: begin
        // the FIFO waits behind the request
      end
`endif
      default: begin
        window_abort = 1'b1;
      end
    endcase
  end

`ifdef SRR_MBIST
  assign test_request = head_valid && head_kind == TEST_REQUEST;
  assign test_hold = state == DISPATCH_TEST || (state == DISPATCH_HEADER && test_request);
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISPATCH_HEADER;
      word_index <= 5'd0;
      table_beats <= 6'd0;
      last_engine <= LAST_ENGINE;
    end else begin
      case (state)
        DISPATCH_HEADER: begin
          word_index <= 5'd0;
          if (window_start) begin
            state <= DISPATCH_WINDOW;
            last_engine <= next_engine;
          end else if (table_start) begin
            state <= DISPATCH_TABLE;
            table_beats <= head_data[37:32];
`ifdef SRR_MBIST
          end else if (test_start) begin
            state <= DISPATCH_TEST;
`endif
          end
        end
        DISPATCH_WINDOW: begin
          if (window_abort) begin
            state <= DISPATCH_HEADER;
          end else if (window_word) begin
            word_index <= word_index + 5'd1;
            if (word_index == 5'd31) begin
              state <= DISPATCH_HEADER;
            end
          end
        end
        DISPATCH_TABLE: begin
          if (table_abort) begin
            state <= DISPATCH_HEADER;
          end else if (table_word) begin
            word_index <= word_index + 5'd1;
            if (word_index[1:0] == 2'd3) begin
              table_beats <= table_beats - 6'd1;
              if (table_beats == 6'd0) begin
                state <= DISPATCH_HEADER;
              end
            end
          end
        end
`ifdef SRR_MBIST
        DISPATCH_TEST: begin
          if (flush || test_finish) begin
            state <= DISPATCH_HEADER;
          end
        end
`endif
        default: begin
          state <= DISPATCH_HEADER;
        end
      endcase
    end
  end

  // WINDOW PORT
`ifdef SRR_MBIST
  assign alloc = window_start || test_start;
`else
  assign alloc = window_start;
`endif
  assign buffer_word = word_index;

`ifdef SRR_COMPACT
  // Words 0 to 8 carry the window's tag in the sample's unused bits 15:11,
  // five bits a word from the slot up.
  logic [44:0] window_tag;
  logic [4:0]  tag_bits;

  assign window_tag = {1'b0, window_timestamp, window_channel, window_slot};

  always_comb begin
    tag_bits = 5'd0;
    for (int word = 0; word < 9; word++) begin
      if (word_index == 5'(word)) begin
        tag_bits = window_tag[5 * word +: 5];
      end
    end
  end

  assign buffer_data = {tag_bits, head_word[10:0]};
`else
  assign buffer_data = head_word;
`endif

  always_comb begin
    for (int i = 0; i < ENGINES; i++) begin
      buffer_write[i] = window_word && (last_engine == ENGINE_BITS'(i));
      window_commit[i] = buffer_write[i] && (word_index == 5'd31);
    end
  end

`ifdef SRR_LOW_POWER
  // The tags load at the alloc alone, which is the last load that the
  // following copy makes.
  logic tag_load;
  logic tag_clk;

  assign tag_load = window_start;

  srr_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_load),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    window_slot <= alloc_slot;
    window_channel <= head_data[59:56];
    window_timestamp <= head_data[31:0];
  end
`else
  // The tags follow the head while waiting for a header, so the last load
  // is the one at the alloc and the enable stays off the dispatch decision.
  always_ff @(posedge clk) begin
    if (state == DISPATCH_HEADER) begin
      window_slot <= alloc_slot;
      window_channel <= head_data[59:56];
      window_timestamp <= head_data[31:0];
    end
  end
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_off <= '0;
    end else begin
      for (int i = 0; i < ENGINES; i++) begin
        if (window_commit[i]) begin
          hold_off[i] <= HOLD_OFF;
        end else if (hold_off[i] != 2'd0) begin
          hold_off[i] <= hold_off[i] - 2'd1;
        end
      end
    end
  end

  // TABLE PORT
  // These flops drive the table macros' pins and have no asynchronous clear.
  // They are cleared at clock edges while the early reset is low, so that the
  // reset never changes a macro pin inside its hold window.
`ifdef SRR_LOW_POWER
  logic table_data_load;
  logic table_data_clk;

  assign table_data_load = !table_rst_n || table_word;

  srr_clock_gate u_table_data_gate (
    .clk         (clk),
    .enable      (table_data_load),
    .test_enable (scan_en),
    .gated_clk   (table_data_clk)
  );

  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      table_write <= 1'b0;
      table_select <= 1'b0;
      table_address <= 8'd0;
    end else begin
      table_write <= table_word;

      if (table_start) begin
        table_select <= head_data[56];
        table_address <= head_data[47:40];
      end else if (table_write) begin
        table_address <= table_address + 8'd1;
      end
    end
  end

  always_ff @(posedge table_data_clk) begin
    if (!table_rst_n) begin
      table_data <= 16'd0;
    end else begin
      table_data <= head_word;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      table_write <= 1'b0;
      table_select <= 1'b0;
      table_address <= 8'd0;
      table_data <= 16'd0;
    end else begin
      table_write <= table_word;

      if (table_word) begin
        table_data <= head_word;
      end

      if (table_start) begin
        table_select <= head_data[56];
        table_address <= head_data[47:40];
      end else if (table_write) begin
        table_address <= table_address + 8'd1;
      end
    end
  end
`endif

  // CLIP LEVEL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_level <= 10'd1023;
    end else if (clip_load) begin
      clip_level <= head_data[9:0];
    end
  end

  // ASSERTIONS
  // An unknown reset before the first clock edges counts as reset, so that a
  // four-state run does not judge the flops before they are cleared.
  beat_kept: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    pin_valid |-> fifo_count < 4'(DEPTH)
  ) else $error("beat pushed into a full FIFO");

  pop_from_beat: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    pop |-> head_valid
  ) else $error("pop from an empty FIFO");

  engine_choice: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    engine_found == (|engine_ready)
  ) else $error("no engine chosen while one is ready");

  alloc_with_slot: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    alloc |-> alloc_ready
  ) else $error("alloc without a free slot");

  table_write_idle: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    table_write |-> &engine_idle
  ) else $error("table write while an engine is busy");

  packet_order: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    head_valid && state == DISPATCH_HEADER
      |-> head_kind != CONFIGURATION_DATA && !(head_kind == WINDOW_DATA && head_live)
  ) else $error("data beat without its header");

  window_order: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    state == DISPATCH_WINDOW && !flush |-> !window_abort
  ) else $error("window cut short without a flush");

`ifdef SRR_LOW_POWER
  // LOAD CONDITIONS
  tag_load_event: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    tag_load |-> state == DISPATCH_HEADER && head_kind == WINDOW_HEADER && alloc_ready
  ) else $error("window tags loaded without an alloc");

  table_data_load_event: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    table_data_load |=> table_write || !$past(table_rst_n)
  ) else $error("table data loaded without a table word");

`endif
  table_order: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    state == DISPATCH_TABLE |-> !table_abort
  ) else $error("table load cut short");

`ifdef SRR_MBIST
  // MEMORY TEST
  test_on_idle: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    test_start |-> (&engine_idle) && engines_settled && queue_drained && alloc_ready && !table_write
  ) else $error("memory test started with an engine busy, the queue not drained or a table write in flight");

  test_holds_link: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    state == DISPATCH_TEST |-> !echo_ready
  ) else $error("echo link ready during the memory test");

`endif

endmodule
