// Feature sums of every root, the held root in registers, and the merge arithmetic.
module feature_store (
  input  logic        clk,
  input  logic        rst_n,

  // OPERATIONS FROM THE LABEL TABLE
  input  logic        op_valid,
  input  logic [2:0]  op_code,
  input  logic [8:0]  op_root,
  input  logic [8:0]  op_other,         // second root of a link
  input  logic        op_check,
  input  logic [12:0] op_start,
  input  logic [12:0] op_end,
  input  logic [28:0] op_amp,
  input  logic [8:0]  op_index,
  input  logic        op_list,
  input  logic [8:0]  op_label,
  input  logic        op_rewrite,
  input  logic        op_add,           // a switch that also adds the run
  input  logic        op_next,          // a merge pushed in the sweep after the processed one
  input  logic [11:0] proc_sweep,
  input  logic [11:0] proc_azimuth,
  input  logic [11:0] close_sweep,

  // RESULTS TO THE LABEL TABLE
  output logic        link_valid,
  output logic [8:0]  link_loser,
  output logic [8:0]  link_winner,
  output logic        link_next,
  output logic [8:0]  link_winner_next,
  output logic        link_owed,        // the loser's features are still to be combined
  output logic [8:0]  link_flight [5],  // second roots of the stages, for the label table's checks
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

  localparam logic [2:0] OpLink        = 3'd0;
  localparam logic [2:0] OpSwitchLoad  = 3'd1;
  localparam logic [2:0] OpSwitchEmpty = 3'd2;
  localparam logic [2:0] OpMerge       = 3'd3;
  localparam logic [2:0] OpAdd         = 3'd4;
  localparam logic [2:0] OpClose       = 3'd5;
  localparam logic [2:0] OpFlush       = 3'd6;
  localparam logic [2:0] OpCombine     = 3'd7;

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
    logic [8:0]  other;
    logic        check;
    logic [12:0] start;
    logic [12:0] stop;
    logic [28:0] amp;
    logic [8:0]  index;
    logic        list;
    logic [8:0]  label;
    logic        rewrite;
    logic        add;
    logic        next;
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
  logic split;                    // the executing load or merge reached the span limit
  logic split_next;
  logic merge_joins;              // a merge that brings its sums
  logic load_keeps;               // a load that keeps its read sums

  // Operation kinds of the execute stage, decoded one stage early.
  logic kind_switch_load;
  logic kind_switch_empty;
  logic kind_merge;
  logic kind_add;
  logic kind_close;
  logic kind_flush;
  logic kind_link;
  logic kind_combine;

  // Reads start from the first stage register, so the macro pins see no
  // logic of the issue decision. Read data is captured in the third stage.
  // A link reads only the ranks, from u_feature1 at its first root and from
  // u_feature2 at its second, in one cycle.
  logic issue_read;
  logic stage3_read;
  logic link_read;
  logic stage3_link;

  assign issue_read  = stage1_valid & ((stage1.code == OpSwitchLoad) | (stage1.code == OpMerge)
                                       | (stage1.code == OpClose) | (stage1.code == OpCombine));
  assign stage3_read = stage3_valid & ((stage3.code == OpSwitchLoad) | (stage3.code == OpMerge)
                                       | (stage3.code == OpClose) | (stage3.code == OpCombine));
  assign link_read   = stage1_valid & (stage1.code == OpLink);
  assign stage3_link = stage3_valid & (stage3.code == OpLink);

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
    stage1  <= {op_code, op_root, op_other, op_check, op_start, op_end, op_amp, op_index, op_list, op_label, op_rewrite, op_add,
                op_next};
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
      kind_link         <= 1'b0;
      kind_combine      <= 1'b0;
      merge_joins       <= 1'b0;
      load_keeps        <= 1'b0;
    end else begin
      kind_switch_load  <= kind_source_valid & (kind_source == OpSwitchLoad);
      kind_switch_empty <= kind_source_valid & (kind_source == OpSwitchEmpty);
      kind_merge        <= kind_source_valid & (kind_source == OpMerge);
      kind_add          <= kind_source_valid & (kind_source == OpAdd);
      kind_close        <= kind_source_valid & (kind_source == OpClose);
      kind_flush        <= kind_source_valid & (kind_source == OpFlush);
      kind_link         <= kind_source_valid & (kind_source == OpLink);
      kind_combine      <= kind_source_valid & (kind_source == OpCombine);
      merge_joins       <= kind_source_valid & ((kind_source == OpMerge) | (kind_source == OpCombine))
                         & ~split_next;
      load_keeps        <= kind_source_valid & (kind_source == OpSwitchLoad) & ~split_next;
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

  // The moments are held resolved, with two guard bits, so the write-back
  // data comes straight from registers. Their overflow is also registered,
  // one cycle late, for the sticky bits.
  logic [47:0] range_held;
  logic [45:0] azimuth_held;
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
  logic        rank_select;       // u_feature1 and u_feature2
  logic        rank_write;
  logic [8:0]  rank_address [2];
  logic [63:0] rank_data [2];
  logic [63:0] rank_mask [2];
  logic        bump;              // a link between equal ranks raises the winner's rank
  logic [8:0]  link_win_root;
  logic [2:0]  bump_rank;

  assign write_back = held_valid
                    & (kind_switch_load | kind_switch_empty | kind_flush);

  assign held_amplitude = held_over[0] ? MaxAmplitude : held.amplitude;

  // Long sums are split in three 16-bit segments with a carry select,
  // because the mapped carry chains are close to ripple.
  function automatic logic [47:0] select_sum(input logic [47:0] first, input logic [47:0] second);
    logic [16:0] low;
    logic [16:0] middle_clear;
    logic [16:0] middle_carry;
    logic [15:0] high_clear;
    logic [15:0] high_carry;
    logic        middle_out;
    low          = {1'b0, first[15:0]} + {1'b0, second[15:0]};
    middle_clear = {1'b0, first[31:16]} + {1'b0, second[31:16]};
    middle_carry = 17'(({1'b0, first[31:16], 1'b1} + {1'b0, second[31:16], 1'b1}) >> 1);
    high_clear   = first[47:32] + second[47:32];
    high_carry   = 16'(({first[47:32], 1'b1} + {second[47:32], 1'b1}) >> 1);
    middle_out   = low[16] ? middle_carry[16] : middle_clear[16];
    return {middle_out ? high_carry : high_clear,
            low[16] ? middle_carry[15:0] : middle_clear[15:0], low[15:0]};
  endfunction

  // Partial products of a multiply compressed by rows of full adders to a
  // sum and a carry vector.
  function automatic logic [91:0] product_rows(input logic [31:0] multiplicand, input logic [13:0] multiplier);
    logic [45:0] rows [38];
    for (int i = 0; i < 14; i++) begin
      rows[i] = multiplier[i] ? (46'(multiplicand) << i) : 46'd0;
    end
    for (int k = 0; k < 12; k++) begin
      rows[14 + 2 * k]     = rows[3 * k] ^ rows[3 * k + 1] ^ rows[3 * k + 2];
      rows[14 + 2 * k + 1] = ((rows[3 * k] & rows[3 * k + 1]) | (rows[3 * k] & rows[3 * k + 2])
                             | (rows[3 * k + 1] & rows[3 * k + 2])) << 1;
    end
    return {rows[37], rows[36]};
  endfunction

  assign range_over_out   = held_over[1] | range_high | (range_held[47:46] != 2'd0);
  assign azimuth_over_out = held_over[2] | azimuth_high | (azimuth_held[45:44] != 2'd0);
  assign saturated_out    = held.saturated | range_over_out | azimuth_over_out;

  assign word0 = {held.runs, held.first_sweep, held.first_azimuth, held_amplitude};
  // The rank is kept in u_feature1 too, so that a link reads both ranks in
  // one cycle. It stops at 7.
  assign word1 = {held.rank[2:0], held.continued, saturated_out, held.range_first,
                  range_over_out ? MaxRange : range_held[45:0]};
  assign word2 = {3'd0, held.rank, held.range_last,
                  azimuth_over_out ? MaxAzimuth : azimuth_held[43:0]};

  assign macro_select  = issue_read | write_back;
  assign macro_address = write_back ? held_addr : stage1.root;

  // A link's rank write takes the execute cycle, in which the label table
  // leaves stage one free of reads.
  always_comb begin
    rank_select     = macro_select | link_read | bump;
    rank_write      = write_back | bump;
    rank_address[0] = macro_address;
    rank_address[1] = macro_address;
    rank_data[0]    = word1;
    rank_data[1]    = word2;
    rank_mask[0]    = {64{1'b1}};
    rank_mask[1]    = {64{1'b1}};
    if (bump) begin
      rank_address[0] = link_win_root;
      rank_address[1] = link_win_root;
      rank_data[0]    = {bump_rank, 61'd0};
      rank_data[1]    = {4'd0, bump_rank, 57'd0};
      rank_mask[0]    = {3'b111, 61'd0};
      rank_mask[1]    = {3'b000, 4'b1111, 57'd0};
    end else if (link_read) begin
      rank_address[1] = stage1.other;
    end
  end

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
    .select     (rank_select),
    .write      (rank_write),
    .address    (rank_address[0]),
    .write_data (rank_data[0]),
    .write_mask (rank_mask[0]),
    .read_data  (read1)
  );

  sram_512x64 u_feature2 (
    .clk        (clk),
    .select     (rank_select),
    .write      (rank_write),
    .address    (rank_address[1]),
    .write_data (rank_data[1]),
    .write_mask (rank_mask[1]),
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

  // LINK
  // The root of higher rank wins, the first one on a tie. The decision is
  // made in stage three from the captured ranks and registered, so that the
  // rank write in the execute stage starts from flops. A link that executed
  // up to four cycles before this one's execute stage is not yet seen by the
  // label table's lookups nor by the rank reads, so a root it names is
  // replaced by its result. Links issue at least two cycles apart, so that
  // result is in place by stage three.
  logic       last_valid;
  logic [2:0] last_age;
  logic [8:0] last_loser;
  logic [8:0] last_winner;
  logic [2:0] last_rank;
  logic       last_recent;
  logic [8:0] link_first;
  logic [8:0] link_second;
  logic [2:0] rank_first;
  logic [2:0] rank_second;
  logic       link_first_wins;
  logic       link_made;
  logic       link_distinct;      // registered decision of the link in execute
  logic       link_raise;
  logic [8:0] link_lose_root;
  logic [2:0] link_rank;

  assign last_recent = last_valid & (last_age <= 3'd2);

  always_comb begin
    link_first  = stage3.root;
    link_second = stage3.other;
    rank_first  = read1[63:61];
    rank_second = read2[59:57];
    if (last_recent & (stage3.root == last_loser)) begin
      link_first = last_winner;
      rank_first = last_rank;
    end else if (last_recent & (stage3.root == last_winner)) begin
      rank_first = last_rank;
    end
    if (last_recent & (stage3.other == last_loser)) begin
      link_second = last_winner;
      rank_second = last_rank;
    end else if (last_recent & (stage3.other == last_winner)) begin
      rank_second = last_rank;
    end
    link_first_wins = rank_first >= rank_second;
  end

  always_ff @(posedge clk) begin
    if (stage3_link) begin
      link_distinct  <= link_first != link_second;
      link_raise     <= (link_first != link_second) & (rank_first == rank_second) & (rank_first != 3'd7);
      link_win_root  <= link_first_wins ? link_first : link_second;
      link_lose_root <= link_first_wins ? link_second : link_first;
      link_rank      <= link_first_wins ? rank_first : rank_second;
    end
  end

  assign link_made = kind_link & link_distinct;

  // A link in the execute stage is checked by its decided roots, and one in
  // the cycle after by its result.
  assign link_flight[0] = stage1.other;
  assign link_flight[1] = stage2.other;
  assign link_flight[2] = stage3.other;
  assign link_flight[3] = link_lose_root;
  assign link_flight[4] = link_loser;
  assign link_winner_next = link_win_root;
  assign bump      = kind_link & link_raise;
  assign bump_rank = link_rank + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_age   <= 3'd0;
    end else if (link_made) begin
      last_valid <= 1'b1;
      last_age   <= 3'd0;
    end else if (last_age != 3'd7) begin
      last_age <= last_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (link_made) begin
      last_loser  <= link_lose_root;
      last_winner <= link_win_root;
      last_rank   <= bump ? bump_rank : link_rank;
    end
  end

  // SPAN LIMIT
  // A component read back with a span of 4,095 sweeps is sent as a split plot
  // and goes on from empty sums.
  logic [11:0] incoming_age;
  logic [11:0] held_age;
  features_t   incoming;

  // A checked load spends two cycles in the execute stage. The first only
  // decides the split, the second executes with the registered decision.
  // The label table issues nothing else while a checked load is in flight.
  assign decide       = execute_valid & execute.check & ~decided;
  assign incoming_age = proc_sweep - incoming_raw.first_sweep;
  assign held_age     = proc_sweep - held.first_sweep;
  assign split_next   = decide & (incoming_age == 12'hfff)
                      & ((execute.code == OpSwitchLoad) | (execute.code == OpMerge) | (execute.code == OpCombine));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
      split   <= 1'b0;
    end else begin
      decided <= decide;
      split   <= split_next;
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
  logic [45:0] range_partial_save;
  logic [45:0] range_partial_carry;
  logic        azimuth_partial_valid;
  logic [45:0] azimuth_partial_save;
  logic [45:0] azimuth_partial_carry;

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
    {range_partial_carry, range_partial_save}     <= product_rows({3'd0, range_operand_a}, range_operand_b);
    {azimuth_partial_carry, azimuth_partial_save} <= product_rows(azimuth_operand_a, {2'd0, azimuth_operand_b});
    range_land   <= 43'(select_sum({2'd0, range_partial_save}, {2'd0, range_partial_carry}));
    azimuth_land <= 44'(select_sum({2'd0, azimuth_partial_save}, {2'd0, azimuth_partial_carry}));
  end

  // EXECUTE
  // A switch loads the read features, or empty sums for a new root, as the
  // base of the held sums, and may add its run to them in the same cycle.
  // Every held field is formed twice, for a continued and for a switched
  // root, and selected last, because the switch select fans out widely.
  logic        switch_in;
  features_t   loaded;
  logic [11:0] base_first_azimuth;

  assign switch_in          = kind_switch_load | kind_switch_empty;
  assign loaded             = kind_switch_empty ? empty_features(1'b0, 4'd0, proc_sweep, proc_azimuth) : incoming;
  assign base_first_azimuth = switch_in ? loaded.first_azimuth : held.first_azimuth;

  logic        is_add;
  logic        is_merge;
  logic [7:0]  add_runs;
  logic [12:0] add_first;
  logic [12:0] add_last;
  assign is_add   = kind_add | (switch_in & execute.add);
  assign is_merge = kind_merge | kind_combine;

  // A component split here joins with empty sums.
  always_comb begin
    add_runs  = '0;
    add_first = 13'h1fff;
    add_last  = '0;
    if (kind_add) begin
      add_runs  = 8'd1;
      add_first = execute.start;
      add_last  = execute.stop;
    end else if (merge_joins) begin
      add_runs  = incoming_raw.runs;
      add_first = incoming_raw.range_first;
      add_last  = incoming_raw.range_last;
    end
  end

  logic [32:0] amplitude_sum;
  logic [8:0]  continue_runs;
  logic [8:0]  switch_runs;
  logic        incoming_older;
  logic [11:0] held_minus_incoming;
  logic [11:0] incoming_minus_held;
  logic        incoming_wins;

  // AMPLITUDE
  logic [31:0] continue_amplitude;
  logic [31:0] switch_amplitude;
  logic [32:0] continue_amplitude_sum;
  logic [32:0] switch_amplitude_sum;

  assign continue_amplitude     = kind_add ? {3'd0, execute.amp}
                                : (merge_joins ? incoming_raw.amplitude : 32'd0);
  assign switch_amplitude       = load_keeps ? incoming_raw.amplitude : 32'd0;
  assign continue_amplitude_sum = 33'(select_sum({16'd0, held.amplitude}, {16'd0, continue_amplitude}));
  assign switch_amplitude_sum   = 33'(select_sum({16'd0, switch_amplitude}, {19'd0, execute.add ? execute.amp : 29'd0}));
  assign amplitude_sum          = switch_in ? switch_amplitude_sum : continue_amplitude_sum;
  // MOMENTS
  // A continued root adds the merged moments and a landing product through
  // one carry-save row. A switched root starts from the loaded moments.
  logic [47:0] range_term;
  logic [47:0] range_merged;
  logic [47:0] range_loaded;
  logic [47:0] range_row_save;
  logic [47:0] range_row_carry;
  logic [47:0] range_continue;
  logic [47:0] range_switch;
  logic [45:0] azimuth_term;
  logic [45:0] azimuth_merged;
  logic [45:0] azimuth_loaded;
  logic [45:0] azimuth_row_save;
  logic [45:0] azimuth_row_carry;
  logic [45:0] azimuth_continue;
  logic [45:0] azimuth_switch;

  assign range_term        = range_land_valid ? {5'd0, range_land} : 48'd0;
  assign range_merged      = merge_joins ? {2'd0, incoming_raw.range_moment} : 48'd0;
  assign range_loaded      = load_keeps ? {2'd0, incoming_raw.range_moment} : 48'd0;
  assign range_row_save    = range_held ^ range_merged ^ range_term;
  assign range_row_carry   = {(range_held[46:0] & range_merged[46:0]) | (range_held[46:0] & range_term[46:0])
                              | (range_merged[46:0] & range_term[46:0]), 1'b0};
  assign range_continue    = select_sum(range_row_save, range_row_carry);
  assign range_switch      = select_sum(range_loaded, range_term);
  assign azimuth_term      = azimuth_land_valid ? {2'd0, azimuth_land} : 46'd0;
  assign azimuth_merged    = merge_joins ? {2'd0, incoming_raw.azimuth_moment} : 46'd0;
  assign azimuth_loaded    = load_keeps ? {2'd0, incoming_raw.azimuth_moment} : 46'd0;
  assign azimuth_row_save  = azimuth_held ^ azimuth_merged ^ azimuth_term;
  assign azimuth_row_carry = {(azimuth_held[44:0] & azimuth_merged[44:0]) | (azimuth_held[44:0] & azimuth_term[44:0])
                              | (azimuth_merged[44:0] & azimuth_term[44:0]), 1'b0};
  assign azimuth_continue  = 46'(select_sum({2'd0, azimuth_row_save}, {2'd0, azimuth_row_carry}));
  assign azimuth_switch    = 46'(select_sum({2'd0, azimuth_loaded}, {2'd0, azimuth_term}));

  always_ff @(posedge clk) begin
    range_held   <= switch_in ? range_switch : range_continue;
    azimuth_held <= switch_in ? azimuth_switch : azimuth_continue;
    range_high   <= range_held[47:46] != 2'd0;
    azimuth_high <= azimuth_held[45:44] != 2'd0;
  end

  assign continue_runs = {1'b0, held.runs} + {1'b0, add_runs};
  assign switch_runs   = {1'b0, loaded.runs} + {8'd0, execute.add};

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
    azimuth_multiplier    = proc_azimuth - base_first_azimuth;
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
    end else if (kind_merge & incoming_wins) begin
      held_addr <= execute.root;
    end
  end

  logic [7:0]  continue_runs_held;
  logic [12:0] continue_first;
  logic [12:0] continue_last;
  logic [11:0] continue_first_azimuth;
  logic [11:0] continue_first_sweep;
  logic [3:0]  continue_rank;
  logic [12:0] switch_first;
  logic [12:0] switch_last_bin;

  assign continue_runs_held = continue_runs[8] ? 8'hff : continue_runs[7:0];
  assign continue_first     = (add_first < held.range_first) ? add_first : held.range_first;
  assign continue_last      = (add_last > held.range_last) ? add_last : held.range_last;
  assign switch_first       = (execute.add & (execute.start < loaded.range_first)) ? execute.start : loaded.range_first;
  assign switch_last_bin    = (execute.add & (execute.stop > loaded.range_last)) ? execute.stop : loaded.range_last;

  always_comb begin
    continue_first_azimuth = held.first_azimuth;
    continue_first_sweep   = held.first_sweep;
    continue_rank          = held.rank;
    if (is_merge & incoming_older) begin
      continue_first_azimuth = incoming.first_azimuth;
      continue_first_sweep   = incoming.first_sweep;
    end
    if (kind_merge) begin
      if (incoming_wins) begin
        continue_rank = incoming.rank;
      end else if ((incoming.rank == held.rank) & (held.rank != 4'd7)) begin
        continue_rank = held.rank + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    held.amplitude      <= amplitude_sum[31:0];
    held.range_moment   <= '0;
    held.azimuth_moment <= '0;
    if (switch_in) begin
      held.runs          <= switch_runs[8] ? 8'hff : switch_runs[7:0];
      held.range_first   <= switch_first;
      held.range_last    <= switch_last_bin;
      held.saturated     <= loaded.saturated | switch_amplitude_sum[32];
      held.continued     <= loaded.continued;
      held.first_azimuth <= loaded.first_azimuth;
      held.first_sweep   <= loaded.first_sweep;
      held.rank          <= loaded.rank;
    end else begin
      held.runs          <= continue_runs_held;
      held.range_first   <= continue_first;
      held.range_last    <= continue_last;
      held.saturated     <= held.saturated | (merge_joins & incoming_raw.saturated) | continue_amplitude_sum[32];
      held.continued     <= held.continued | (is_merge & (split | incoming_raw.continued));
      held.first_azimuth <= continue_first_azimuth;
      held.first_sweep   <= continue_first_sweep;
      held.rank          <= continue_rank;
    end
  end

  // RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid    <= 1'b0;
      link_owed     <= 1'b0;
      add_valid   <= 1'b0;
      wb_valid    <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      link_valid    <= kind_merge | link_made;
      link_owed     <= link_made;
      add_valid   <= is_add;
      wb_valid    <= write_back;
      close_valid <= kind_close;
    end
  end

  always_ff @(posedge clk) begin
    if (kind_link) begin
      link_loser  <= link_lose_root;
      link_winner <= link_win_root;
    end else begin
      link_loser  <= incoming_wins ? held_addr : execute.root;
      link_winner <= incoming_wins ? execute.root : held_addr;
    end
    link_next   <= execute.next;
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
