// Feature sums of every root, the held root in registers, and the merge arithmetic.
module feature_store (
  input  logic        clk,
  input  logic        rst_n,

  // OPERATIONS FROM THE LABEL TABLE
  input  logic        op_valid,
  input  logic [2:0]  op_code,
  input  logic [8:0]  op_root,
  input  logic        op_check,
  input  logic [12:0] op_start,
  input  logic [12:0] op_end,
  input  logic [28:0] op_amp,
  input  logic [8:0]  op_index,
  input  logic        op_list,
  input  logic [8:0]  op_label,
  input  logic        op_rewrite,
  input  logic        op_add,           // a switch that also adds the run
  input  logic [11:0] proc_sweep,
  input  logic [11:0] proc_azimuth,
  input  logic [11:0] close_sweep,

  // RESULTS TO THE LABEL TABLE
  output logic        link_valid,
  output logic [8:0]  link_loser,
  output logic [8:0]  link_winner,
  output logic        add_valid,
  output logic        wb_valid,
  output logic [8:0]  wb_addr,
  output logic        wb_aging,
  output logic        wb_active,
  output logic        close_valid,
  output logic [8:0]  close_root,
  output logic        rewrite_pending,
  output logic [8:0]  rewrite_oldest,
  output logic        rewrite_room,

  // LABEL REWRITE INTO THE RUN LISTS
  output logic        eng_wr_req,
  output logic        eng_wr_list,
  output logic [8:0]  eng_wr_index,
  output logic [8:0]  eng_wr_label,
  input  logic        eng_wr_grant,

  // FEATURES TO THE PLOT CLOSER
  output logic        rec_valid,
  output logic [31:0] rec_amplitude,
  output logic [45:0] rec_range_moment,
  output logic [43:0] rec_azimuth_moment,
  output logic [11:0] rec_first_azimuth,
  output logic [11:0] rec_span,
  output logic [12:0] rec_range_first,
  output logic [12:0] rec_range_last,
  output logic [7:0]  rec_runs,
  output logic        rec_saturated,
  output logic        rec_split,
  output logic        rec_continued
);

  localparam logic [2:0] OpSwitchLoad  = 3'd1;
  localparam logic [2:0] OpSwitchEmpty = 3'd2;
  localparam logic [2:0] OpMerge       = 3'd3;
  localparam logic [2:0] OpAdd         = 3'd4;
  localparam logic [2:0] OpClose       = 3'd5;
  localparam logic [2:0] OpFlush       = 3'd6;

  localparam logic [31:0] MaxAmplitude = 32'hffff_ffff;
  localparam logic [45:0] MaxRange     = {46{1'b1}};
  localparam logic [43:0] MaxAzimuth   = {44{1'b1}};

  typedef struct packed {
    logic [31:0] amplitude;
    logic [45:0] range_moment;
    logic [43:0] azimuth_moment;
    logic [11:0] first_azimuth;
    logic [11:0] first_sweep;
    logic [7:0]  runs;
    logic [12:0] range_first;
    logic [12:0] range_last;
    logic        saturated;
    logic        continued;
    logic [3:0]  rank;
  } features_t;

  typedef struct packed {
    logic [2:0]  code;
    logic [8:0]  root;
    logic        check;
    logic [12:0] start;
    logic [12:0] stop;
    logic [28:0] amp;
    logic [8:0]  index;
    logic        list;
    logic [8:0]  label;
    logic        rewrite;
    logic        add;
  } op_t;

  function automatic features_t empty_features(input logic continued, input logic [3:0] rank,
                                               input logic [11:0] sweep, input logic [11:0] azimuth);
    features_t f;
    f.amplitude      = '0;
    f.range_moment   = '0;
    f.azimuth_moment = '0;
    f.first_azimuth  = azimuth;
    f.first_sweep    = sweep;
    f.runs           = '0;
    f.range_first    = 13'h1fff;
    f.range_last     = '0;
    f.saturated      = 1'b0;
    f.continued      = continued;
    f.rank           = rank;
    return f;
  endfunction

  // PIPELINE
  op_t  stage1;
  op_t  stage2;
  op_t  stage3;
  op_t  execute;
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic execute_valid;
  logic decide;                   // first execute cycle of a checked load
  logic decided;
  logic split_decision;

  // Operation kinds of the execute stage, decoded one stage early.
  logic kind_switch_load;
  logic kind_switch_empty;
  logic kind_merge;
  logic kind_add;
  logic kind_close;
  logic kind_flush;

  // Reads start from the first stage register, so the macro pins see no
  // logic of the issue decision. Read data is captured in the third stage.
  logic issue_read;
  logic stage3_read;

  assign issue_read  = stage1_valid & ((stage1.code == OpSwitchLoad) | (stage1.code == OpMerge)
                                       | (stage1.code == OpClose));
  assign stage3_read = stage3_valid & ((stage3.code == OpSwitchLoad) | (stage3.code == OpMerge)
                                       | (stage3.code == OpClose));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid  <= 1'b0;
      stage2_valid  <= 1'b0;
      stage3_valid  <= 1'b0;
      execute_valid <= 1'b0;
    end else begin
      stage1_valid  <= op_valid;
      stage2_valid  <= stage1_valid;
      stage3_valid  <= stage2_valid;
      execute_valid <= stage3_valid | decide;
    end
  end

  always_ff @(posedge clk) begin
    stage1  <= {op_code, op_root, op_check, op_start, op_end, op_amp, op_index, op_list, op_label, op_rewrite, op_add};
    stage2  <= stage1;
    stage3  <= stage2;
    if (!decide) begin
      execute <= stage3;
    end
  end

  // A checked load enters the execute stage with all kinds clear and gets
  // its kind in the second cycle, when it executes.
  logic       kind_source_valid;
  logic [2:0] kind_source;

  assign kind_source_valid = decide | (stage3_valid & ~stage3.check);
  assign kind_source       = decide ? execute.code : stage3.code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_switch_load  <= 1'b0;
      kind_switch_empty <= 1'b0;
      kind_merge        <= 1'b0;
      kind_add          <= 1'b0;
      kind_close        <= 1'b0;
      kind_flush        <= 1'b0;
    end else begin
      kind_switch_load  <= kind_source_valid & (kind_source == OpSwitchLoad);
      kind_switch_empty <= kind_source_valid & (kind_source == OpSwitchEmpty);
      kind_merge        <= kind_source_valid & (kind_source == OpMerge);
      kind_add          <= kind_source_valid & (kind_source == OpAdd);
      kind_close        <= kind_source_valid & (kind_source == OpClose);
      kind_flush        <= kind_source_valid & (kind_source == OpFlush);
    end
  end

  // HELD ROOT
  // The held sums are kept unsaturated with a sticky overflow bit each, and
  // saturated where they leave the registers.
  features_t  held;
  logic       held_valid;
  logic [8:0] held_addr;
  logic [2:0] held_over;          // amplitude, range moment, azimuth moment
  logic [31:0] held_amplitude;    // saturated

  // The moments are held in carry-save form. The write-back resolves them
  // through its own adder, and the overflow of the resolved sums is also
  // registered, one cycle late, for the sticky bits.
  logic [47:0] range_save_held;
  logic [47:0] range_carry_held;
  logic [45:0] azimuth_save_held;
  logic [45:0] azimuth_carry_held;
  logic [47:0] range_resolved;
  logic [45:0] azimuth_resolved;
  logic        range_high;        // resolved sums of the cycle before overflowed
  logic        azimuth_high;
  logic        range_over_out;
  logic        azimuth_over_out;
  logic        saturated_out;

  // FEATURE MACROS
  logic        write_back;
  logic [63:0] word0;
  logic [63:0] word1;
  logic [63:0] word2;
  logic [63:0] read0;
  logic [63:0] read1;
  logic [63:0] read2;
  logic        macro_select;
  logic [8:0]  macro_address;

  assign write_back = held_valid
                    & (kind_switch_load | kind_switch_empty | kind_flush);

  assign held_amplitude = held_over[0] ? MaxAmplitude : held.amplitude;

  // Long sums are split in two halves with a carry select, because a single
  // carry chain over 48 bits does not fit the cycle.
  function automatic logic [47:0] select_sum(input logic [47:0] first, input logic [47:0] second);
    logic [24:0] low;
    logic [23:0] high_clear;
    logic [23:0] high_carry;
    low        = {1'b0, first[23:0]} + {1'b0, second[23:0]};
    high_clear = first[47:24] + second[47:24];
    high_carry = 24'(({first[47:24], 1'b1} + {second[47:24], 1'b1}) >> 1);
    return {low[24] ? high_carry : high_clear, low[23:0]};
  endfunction

  assign range_resolved   = select_sum(range_save_held, range_carry_held);
  assign azimuth_resolved = 46'(select_sum({2'd0, azimuth_save_held}, {2'd0, azimuth_carry_held}));
  assign range_over_out   = held_over[1] | range_high | (range_resolved[47:46] != 2'd0);
  assign azimuth_over_out = held_over[2] | azimuth_high | (azimuth_resolved[45:44] != 2'd0);
  assign saturated_out    = held.saturated | range_over_out | azimuth_over_out;

  assign word0 = {held.runs, held.first_sweep, held.first_azimuth, held_amplitude};
  assign word1 = {3'd0, held.continued, saturated_out, held.range_first,
                  range_over_out ? MaxRange : range_resolved[45:0]};
  assign word2 = {3'd0, held.rank, held.range_last,
                  azimuth_over_out ? MaxAzimuth : azimuth_resolved[43:0]};

  assign macro_select  = issue_read | write_back;
  assign macro_address = write_back ? held_addr : stage1.root;

  sram_512x64 u_feature0 (
    .clk        (clk),
    .select     (macro_select),
    .write      (write_back),
    .address    (macro_address),
    .write_data (word0),
    .write_mask ({64{1'b1}}),
    .read_data  (read0)
  );

  sram_512x64 u_feature1 (
    .clk        (clk),
    .select     (macro_select),
    .write      (write_back),
    .address    (macro_address),
    .write_data (word1),
    .write_mask ({64{1'b1}}),
    .read_data  (read1)
  );

  sram_512x64 u_feature2 (
    .clk        (clk),
    .select     (macro_select),
    .write      (write_back),
    .address    (macro_address),
    .write_data (word2),
    .write_mask ({64{1'b1}}),
    .read_data  (read2)
  );

  // READ CAPTURE
  features_t incoming_raw;

  always_ff @(posedge clk) begin
    if (stage3_read) begin
      incoming_raw.amplitude      <= read0[31:0];
      incoming_raw.first_azimuth  <= read0[43:32];
      incoming_raw.first_sweep    <= read0[55:44];
      incoming_raw.runs           <= read0[63:56];
      incoming_raw.range_moment   <= read1[45:0];
      incoming_raw.range_first    <= read1[58:46];
      incoming_raw.saturated      <= read1[59];
      incoming_raw.continued      <= read1[60];
      incoming_raw.azimuth_moment <= read2[43:0];
      incoming_raw.range_last     <= read2[56:44];
      incoming_raw.rank           <= read2[60:57];
    end
  end

  // SPAN LIMIT
  // A component read back with a span of 4,095 sweeps is sent as a split plot
  // and goes on from empty sums.
  logic [11:0] incoming_age;
  logic [11:0] held_age;
  logic        split;
  features_t   incoming;

  // A checked load spends two cycles in the execute stage. The first only
  // decides the split, the second executes with the registered decision.
  // The label table issues nothing else while a checked load is in flight.
  assign decide       = execute_valid & execute.check & ~decided;
  assign incoming_age = proc_sweep - incoming_raw.first_sweep;
  assign held_age     = proc_sweep - held.first_sweep;
  assign split        = decided & split_decision;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided        <= 1'b0;
      split_decision <= 1'b0;
    end else begin
      decided        <= decide;
      split_decision <= (incoming_age == 12'hfff) & ((execute.code == OpSwitchLoad) | (execute.code == OpMerge));
    end
  end
  assign incoming     = split ? empty_features(1'b1, incoming_raw.rank, proc_sweep, proc_azimuth) : incoming_raw;

  // PRODUCTS
  // Operands are taken in the execute stage, partial products formed in the
  // next cycle and summed in the one after, so a product lands in the held
  // sums three cycles after its execute stage. A switch issues only when the
  // products of earlier operations have landed by its own execute stage.
  logic        range_product_valid;
  logic [28:0] range_multiplicand;
  logic [13:0] range_multiplier;
  logic        azimuth_product_valid;
  logic [31:0] azimuth_multiplicand;
  logic [11:0] azimuth_multiplier;

  logic        range_operand_valid;
  logic [28:0] range_operand_a;
  logic [13:0] range_operand_b;
  logic        azimuth_operand_valid;
  logic [31:0] azimuth_operand_a;
  logic [11:0] azimuth_operand_b;

  logic        range_partial_valid;
  logic [35:0] range_partial_low;
  logic [35:0] range_partial_high;
  logic        azimuth_partial_valid;
  logic [37:0] azimuth_partial_low;
  logic [37:0] azimuth_partial_high;

  logic        range_land_valid;
  logic [42:0] range_land;
  logic        azimuth_land_valid;
  logic [43:0] azimuth_land;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_operand_valid   <= 1'b0;
      azimuth_operand_valid <= 1'b0;
      range_partial_valid   <= 1'b0;
      azimuth_partial_valid <= 1'b0;
      range_land_valid      <= 1'b0;
      azimuth_land_valid    <= 1'b0;
    end else begin
      range_operand_valid   <= range_product_valid;
      azimuth_operand_valid <= azimuth_product_valid;
      range_partial_valid   <= range_operand_valid;
      azimuth_partial_valid <= azimuth_operand_valid;
      range_land_valid      <= range_partial_valid;
      azimuth_land_valid    <= azimuth_partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    range_operand_a      <= range_multiplicand;
    range_operand_b      <= range_multiplier;
    azimuth_operand_a    <= azimuth_multiplicand;
    azimuth_operand_b    <= azimuth_multiplier;
    range_partial_low    <= range_operand_a * {29'd0, range_operand_b[6:0]};
    range_partial_high   <= range_operand_a * {29'd0, range_operand_b[13:7]};
    azimuth_partial_low  <= azimuth_operand_a * {26'd0, azimuth_operand_b[5:0]};
    azimuth_partial_high <= azimuth_operand_a * {26'd0, azimuth_operand_b[11:6]};
    range_land           <= 43'(select_sum({12'd0, range_partial_low}, {5'd0, range_partial_high, 7'd0}));
    azimuth_land         <= {6'd0, azimuth_partial_low} + {azimuth_partial_high, 6'd0};
  end

  // EXECUTE
  // A switch loads the read features, or empty sums for a new root, as the
  // base of the held sums, and may add its run to them in the same cycle.
  logic        switch_in;
  features_t   base;

  assign switch_in = kind_switch_load | kind_switch_empty;

  always_comb begin
    if (!switch_in) begin
      base = held;
    end else if (kind_switch_empty) begin
      base = empty_features(1'b0, 4'd0, proc_sweep, proc_azimuth);
    end else begin
      base = incoming;
    end
  end

  logic        is_add;
  logic        is_merge;
  logic [31:0] add_amplitude;
  logic [45:0] add_range;
  logic [43:0] add_azimuth;
  logic [7:0]  add_runs;
  logic [12:0] add_first;
  logic [12:0] add_last;
  logic        add_saturated;
  logic        add_continued;

  always_comb begin
    is_add   = kind_add | (switch_in & execute.add);
    is_merge = kind_merge;
    add_amplitude = '0;
    add_range     = '0;
    add_azimuth   = '0;
    add_runs      = '0;
    add_first     = 13'h1fff;
    add_last      = '0;
    add_saturated = 1'b0;
    add_continued = 1'b0;
    if (is_add) begin
      add_amplitude = {3'd0, execute.amp};
      add_runs      = 8'd1;
      add_first     = execute.start;
      add_last      = execute.stop;
    end else if (is_merge) begin
      // A component split here joins with empty sums.
      add_amplitude = split ? 32'd0 : incoming_raw.amplitude;
      add_range     = split ? 46'd0 : incoming_raw.range_moment;
      add_azimuth   = split ? 44'd0 : incoming_raw.azimuth_moment;
      add_runs      = split ? 8'd0 : incoming_raw.runs;
      add_first     = split ? 13'h1fff : incoming_raw.range_first;
      add_last      = split ? 13'd0 : incoming_raw.range_last;
      add_saturated = ~split & incoming_raw.saturated;
      add_continued = split | incoming_raw.continued;
    end
  end

  logic [32:0] amplitude_sum;
  logic [8:0]  runs_sum;
  logic        incoming_older;
  logic [11:0] held_minus_incoming;
  logic [11:0] incoming_minus_held;
  logic        incoming_wins;

  assign amplitude_sum = {1'b0, base.amplitude} + {1'b0, add_amplitude};
  // Moments: the base pair, the merged or added term and a landing product
  // are compressed to a new pair without a carry chain.
  logic [47:0] range_base_save;
  logic [47:0] range_base_carry;
  logic [45:0] azimuth_base_save;
  logic [45:0] azimuth_base_carry;
  logic [47:0] range_term;
  logic [47:0] range_first_save;
  logic [47:0] range_first_carry;
  logic [47:0] range_next_save;
  logic [47:0] range_next_carry;
  logic [45:0] azimuth_term;
  logic [45:0] azimuth_first_save;
  logic [45:0] azimuth_first_carry;
  logic [45:0] azimuth_next_save;
  logic [45:0] azimuth_next_carry;

  always_comb begin
    if (switch_in) begin
      range_base_save    = {2'd0, base.range_moment};
      range_base_carry   = 48'd0;
      azimuth_base_save  = {2'd0, base.azimuth_moment};
      azimuth_base_carry = 46'd0;
    end else begin
      range_base_save    = range_save_held;
      range_base_carry   = range_carry_held;
      azimuth_base_save  = azimuth_save_held;
      azimuth_base_carry = azimuth_carry_held;
    end
  end

  logic [47:0] range_first_major;
  logic [47:0] range_next_major;
  logic [45:0] azimuth_first_major;
  logic [45:0] azimuth_next_major;

  assign range_term          = range_land_valid ? {5'd0, range_land} : 48'd0;
  assign range_first_save    = range_base_save ^ range_base_carry ^ {2'd0, add_range};
  assign range_first_major   = (range_base_save & range_base_carry) | (range_base_save & {2'd0, add_range})
                             | (range_base_carry & {2'd0, add_range});
  assign range_first_carry   = {range_first_major[46:0], 1'b0};
  assign range_next_save     = range_first_save ^ range_first_carry ^ range_term;
  assign range_next_major    = (range_first_save & range_first_carry) | (range_first_save & range_term)
                             | (range_first_carry & range_term);
  assign range_next_carry    = {range_next_major[46:0], 1'b0};
  assign azimuth_term        = azimuth_land_valid ? {2'd0, azimuth_land} : 46'd0;
  assign azimuth_first_save  = azimuth_base_save ^ azimuth_base_carry ^ {2'd0, add_azimuth};
  assign azimuth_first_major = (azimuth_base_save & azimuth_base_carry) | (azimuth_base_save & {2'd0, add_azimuth})
                             | (azimuth_base_carry & {2'd0, add_azimuth});
  assign azimuth_first_carry = {azimuth_first_major[44:0], 1'b0};
  assign azimuth_next_save   = azimuth_first_save ^ azimuth_first_carry ^ azimuth_term;
  assign azimuth_next_major  = (azimuth_first_save & azimuth_first_carry) | (azimuth_first_save & azimuth_term)
                             | (azimuth_first_carry & azimuth_term);
  assign azimuth_next_carry  = {azimuth_next_major[44:0], 1'b0};

  always_ff @(posedge clk) begin
    range_save_held    <= range_next_save;
    range_carry_held   <= range_next_carry;
    azimuth_save_held  <= azimuth_next_save;
    azimuth_carry_held <= azimuth_next_carry;
    range_high         <= range_resolved[47:46] != 2'd0;
    azimuth_high       <= azimuth_resolved[45:44] != 2'd0;
  end

  assign runs_sum      = {1'b0, base.runs} + {1'b0, add_runs};

  assign incoming_older      = (proc_sweep - incoming.first_sweep) > held_age;
  assign held_minus_incoming = held.first_azimuth - incoming.first_azimuth;
  assign incoming_minus_held = incoming.first_azimuth - held.first_azimuth;
  assign incoming_wins       = incoming.rank > held.rank;

  always_comb begin
    range_product_valid   = is_add;
    range_multiplicand    = execute.amp;
    range_multiplier      = {1'b0, execute.start} + {1'b0, execute.stop};
    azimuth_product_valid = is_add | is_merge;
    azimuth_multiplicand  = {3'd0, execute.amp};
    azimuth_multiplier    = proc_azimuth - base.first_azimuth;
    if (is_merge) begin
      if (incoming_older) begin
        azimuth_multiplicand = held_amplitude;
        azimuth_multiplier   = held_minus_incoming;
      end else begin
        azimuth_multiplicand = incoming.amplitude;
        azimuth_multiplier   = incoming_minus_held;
      end
    end
  end


  // A loaded root starts with clear overflow bits: its stored sums are
  // already saturated, so any overflow of a later sum is seen again.
  logic [2:0] base_over;

  // The late resolved moments belong to the root switched out in the cycle of
  // a switch and the one after, so they are not taken into its overflow bits.
  logic switch_last;

  assign base_over = switch_in ? 3'd0 : held_over;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_over   <= 3'd0;
      switch_last <= 1'b0;
    end else begin
      switch_last <= switch_in;
      held_over   <= base_over | {~switch_in & ~switch_last & azimuth_high,
                                  ~switch_in & ~switch_last & range_high, amplitude_sum[32]};
    end
  end

  // A held root that took an add in this processing gets its last active
  // sweep written with the write-back.
  logic held_added;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_added <= 1'b0;
    end else if (switch_in) begin
      held_added <= is_add;
    end else if (is_add) begin
      held_added <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_addr  <= 9'd0;
    end else if (switch_in) begin
      held_valid <= 1'b1;
      held_addr  <= execute.root;
    end else if (kind_flush) begin
      held_valid <= 1'b0;
    end else if (is_merge & incoming_wins) begin
      held_addr <= execute.root;
    end
  end

  always_ff @(posedge clk) begin
    held.amplitude      <= amplitude_sum[31:0];
    held.range_moment   <= '0;
    held.azimuth_moment <= '0;
    held.runs           <= runs_sum[8] ? 8'hff : runs_sum[7:0];
    held.range_first    <= (add_first < base.range_first) ? add_first : base.range_first;
    held.range_last     <= (add_last > base.range_last) ? add_last : base.range_last;
    held.saturated      <= base.saturated | add_saturated | amplitude_sum[32];
    held.continued      <= base.continued | add_continued;
    held.first_azimuth  <= base.first_azimuth;
    held.first_sweep    <= base.first_sweep;
    held.rank           <= base.rank;
    if (is_merge) begin
      if (incoming_older) begin
        held.first_azimuth <= incoming.first_azimuth;
        held.first_sweep   <= incoming.first_sweep;
      end
      if (incoming_wins) begin
        held.rank <= incoming.rank;
      end else if (incoming.rank == held.rank) begin
        held.rank <= held.rank + 4'd1;
      end
    end
  end

  // RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid  <= 1'b0;
      add_valid   <= 1'b0;
      wb_valid    <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      link_valid  <= is_merge;
      add_valid   <= is_add;
      wb_valid    <= write_back;
      close_valid <= kind_close;
    end
  end

  always_ff @(posedge clk) begin
    link_loser  <= incoming_wins ? held_addr : execute.root;
    link_winner <= incoming_wins ? execute.root : held_addr;
    wb_addr     <= held_addr;
    wb_aging    <= held_age == 12'd4094;
    wb_active   <= held_added;
    close_root  <= execute.root;
  end

  // LABEL REWRITE
  // An add whose run carries a label merged in an earlier processing writes
  // the root into the run word, so that the label does not spread to the
  // next sweep after its release. Other labels that are not the root are
  // rewritten only while the queue is nearly empty, to save finds later.
  localparam int RewriteDepth = 8;

  logic [8:0] rewrite_index [RewriteDepth];
  logic       rewrite_list  [RewriteDepth];
  logic [8:0] rewrite_label [RewriteDepth];
  logic [2:0] rewrite_read;
  logic [2:0] rewrite_write;
  logic [3:0] rewrite_count;
  logic       rewrite_push;
  logic [8:0] add_target;         // root the add goes to

  assign add_target      = switch_in ? execute.root : held_addr;
  assign rewrite_push    = is_add & (execute.rewrite | ((execute.label != add_target) & (rewrite_count < 4'd3)));
  assign rewrite_pending = rewrite_count != 4'd0;
  assign rewrite_oldest  = rewrite_index[rewrite_read];
  assign rewrite_room    = rewrite_count <= 4'd3;
  assign eng_wr_req      = rewrite_pending;
  assign eng_wr_list     = rewrite_list[rewrite_read];
  assign eng_wr_index    = rewrite_index[rewrite_read];
  assign eng_wr_label    = rewrite_label[rewrite_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewrite_read  <= 3'd0;
      rewrite_write <= 3'd0;
      rewrite_count <= 4'd0;
    end else begin
      if (rewrite_push) begin
        rewrite_write <= rewrite_write + 3'd1;
      end
      if (eng_wr_grant) begin
        rewrite_read <= rewrite_read + 3'd1;
      end
      rewrite_count <= rewrite_count + {3'd0, rewrite_push} - {3'd0, eng_wr_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (rewrite_push) begin
      rewrite_index[rewrite_write] <= execute.index;
      rewrite_list[rewrite_write]  <= execute.list;
      rewrite_label[rewrite_write] <= add_target;
    end
  end

  // RECORD TO THE CLOSER
  // The label table issues a closure or a checked load only when the closer
  // can take the record in the execute stage.
  logic close_now;

  assign close_now = kind_close;
  assign rec_valid = close_now | split;

  assign rec_amplitude      = incoming_raw.amplitude;
  assign rec_range_moment   = incoming_raw.range_moment;
  assign rec_azimuth_moment = incoming_raw.azimuth_moment;
  assign rec_first_azimuth  = incoming_raw.first_azimuth;
  assign rec_span           = (close_now ? close_sweep : proc_sweep - 12'd1) - incoming_raw.first_sweep;
  assign rec_range_first    = incoming_raw.range_first;
  assign rec_range_last     = incoming_raw.range_last;
  assign rec_runs           = incoming_raw.runs;
  assign rec_saturated      = incoming_raw.saturated;
  assign rec_split          = ~close_now;
  assign rec_continued      = incoming_raw.continued;

endmodule
