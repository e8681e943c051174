// Label state, union-find over u_parent, and the issue stage of the feature engine.
module label_table (
  input  logic        clk,
  input  logic        rst_n,

  // NEW LABELS
  output logic        alloc_ready,
  output logic [8:0]  alloc_label,
  input  logic        alloc_take,

  // MERGES FROM THE WALKER
  input  logic        merge_push,
  input  logic [8:0]  merge_a,
  input  logic [8:0]  merge_b,
  input  logic        merge_parity,
  output logic        merge_full,
  output logic        merge_backlog,     // two or more merges queued
  input  logic [1:0]  merge_waiting,      // merges spilled by the walker, by parity

  // SWEEP AND LIST STATE
  input  logic        sweep_start,
  input  logic [11:0] sweep_number,
  input  logic [11:0] sweep_start_azimuth,
  input  logic [9:0]  list_count0,
  input  logic [9:0]  list_count1,
  input  logic        list_closed0,
  input  logic        list_closed1,
  input  logic        walk_read,
  input  logic        walk_read_list,
  input  logic [8:0]  walk_read_index,

  // RUN WORDS
  output logic        eng_rd_req,
  output logic        eng_rd_list,
  output logic [8:0]  eng_rd_index,
  input  logic        eng_rd_grant,
  input  logic [63:0] eng_rd_data,

  // OPERATIONS TO THE FEATURE STORE
  output logic        op_valid,
  output logic [2:0]  op_code,
  output logic [8:0]  op_root,
  output logic [8:0]  op_other,
  output logic        op_check,
  output logic [12:0] op_start,
  output logic [12:0] op_end,
  output logic [28:0] op_amp,
  output logic [8:0]  op_index,
  output logic        op_list,
  output logic [8:0]  op_label,
  output logic        op_rewrite,
  output logic        op_add,
  output logic        op_next,
  output logic [11:0] proc_sweep,
  output logic [11:0] proc_azimuth,
  output logic [11:0] close_sweep,

  // RESULTS FROM THE FEATURE STORE
  input  logic        link_valid,
  input  logic [8:0]  link_loser,
  input  logic [8:0]  link_winner,
  input  logic        link_next,
  input  logic [8:0]  link_winner_next, // winner decided for the link in the execute stage
  input  logic        link_owed,
  input  logic [8:0]  link_flight [5],
  input  logic        add_valid,
  input  logic        wb_valid,
  input  logic [8:0]  wb_addr,
  input  logic        wb_aging,
  input  logic        wb_active,
  input  logic        close_valid,
  input  logic [8:0]  close_root,
  input  logic        rewrite_pending,
  input  logic [8:0]  rewrite_oldest,
  input  logic        rewrite_room,
  input  logic        closer_ready,

  output logic [9:0]  labels_in_use
);

  localparam logic [2:0] OpLink        = 3'd0;
  localparam logic [2:0] OpSwitchLoad  = 3'd1;
  localparam logic [2:0] OpSwitchEmpty = 3'd2;
  localparam logic [2:0] OpMerge       = 3'd3;
  localparam logic [2:0] OpAdd         = 3'd4;
  localparam logic [2:0] OpClose       = 3'd5;
  localparam logic [2:0] OpFlush       = 3'd6;
  localparam logic [2:0] OpCombine     = 3'd7;

  typedef enum logic [2:0] {
    StRun,
    StFind,
    StFlush,
    StDrain,
    StWaitBatch
  } state_t;

  state_t state;

  // LABEL VECTORS
  logic [511:0] in_use;           // reserved for the offer or allocated
  logic [511:0] fresh;            // features not written yet
  logic [511:0] merged;           // not a root

  logic [9:0]  in_use_count;

  // VECTOR CHANGES
  // A bit looked up ahead of its use is kept equal to the vector by applying
  // the changes that the vectors take in the same cycle.
  logic        pick_valid;        // label reserved for the offer queue
  logic [8:0]  pick_label;
  logic [31:0] pick_group;        // its group, one-hot
  logic [15:0] pick_low;          // its place in the group, one-hot
  logic        free_valid;        // label released in the cycle before
  logic [8:0]  free_label;

  function automatic logic used_next(input logic used, input logic [8:0] label);
    return (used | (pick_valid & (pick_label == label))) & ~(free_valid & (free_label == label));
  endfunction

  function automatic logic fresh_next(input logic is_fresh, input logic [8:0] label);
    return (is_fresh & ~(wb_valid & (wb_addr == label))) | (pick_valid & (pick_label == label));
  endfunction

  function automatic logic merged_next(input logic is_merged, input logic [8:0] label);
    return (is_merged | (link_valid & (link_loser == label))) & ~(free_valid & (free_label == label));
  endfunction

  logic        race;              // previous list read before its adds were complete

  logic        proc_parity;
  logic [11:0] sweep_azimuth [2];

  assign proc_parity   = proc_sweep[0];
  assign proc_azimuth  = sweep_azimuth[proc_parity];
  assign labels_in_use = in_use_count;

  // MERGE QUEUE
  logic       mq_valid;
  logic [8:0] mq_a;
  logic [8:0] mq_b;
  logic       mq_parity;
  logic       mq_pop;
  logic       mq_update;
  logic [8:0] mq_update_a;
  logic [8:0] mq_update_b;
  logic       mq_load;
  logic [8:0] mq_follow_a;
  logic [8:0] mq_follow_b;
  logic       mq_merged_a;        // merged bit of the head labels, kept current
  logic       mq_merged_b;
  logic       mq_fresh_a;         // fresh bit of the head labels, kept current
  logic       mq_fresh_b;
  logic       mq_follow_valid;
  logic       mq_crowded;

  merge_queue u_merge_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (merge_push),
    .push_a      (merge_a),
    .push_b      (merge_b),
    .push_parity (merge_parity),
    .full        (merge_full),
    .head_valid  (mq_valid),
    .head_a      (mq_a),
    .head_b      (mq_b),
    .head_parity (mq_parity),
    .pop         (mq_pop),
    .head_update (mq_update),
    .update_a    (mq_update_a),
    .update_b    (mq_update_b),
    .head_load   (mq_load),
    .follow_a     (mq_follow_a),
    .follow_b     (mq_follow_b),
    .follow_valid (mq_follow_valid),
    .crowded      (mq_crowded)
  );

  // AGING TABLE
  // Roots written back with a span of 4,094 sweeps are kept here, so that
  // their next load is checked for the span limit. When the table is full,
  // every load of the next processing is checked.
  logic [3:0] aging_valid;
  logic [8:0] aging_label  [4];
  logic [3:0] aging_parity;
  logic [1:0] aging_overflow;     // by parity of the processing that overflowed

  function automatic logic aging_match(input logic [8:0] label);
    logic hit;
    hit = aging_overflow[~proc_parity];
    for (int e = 0; e < 4; e++) begin
      hit = hit | (aging_valid[e] & (aging_label[e] == label));
    end
    return hit;
  endfunction

  // LOOKUP PORTS
  // The first port serves the merge label a, the run label or the find, the
  // second the merge label b. The closure scan has lookups of its own.
  logic [8:0] look_second;
  logic       first_root;
  logic       first_fresh;
  logic       second_root;
  logic       second_aging;

  // Each source of the first port has its own lookup, so that the port
  // select is not in the address path of the 512-entry vectors.
  logic       merge_root;
  logic       find_root;
  logic       run_root;
  logic       merge_aging;
  logic       run_aging;

  // CLOSURE SCAN STATE
  logic        scan_active;
  logic [9:0]  scan_pointer;
  logic        scan_want;
  logic [1:0]  scan_pending;
  logic [8:0]  scan_delay [2];
  logic [8:0]  scan_labels [3];
  logic [6:0]  scan_words  [3];   // spare bits of the u_parent word
  logic [2:0]  scan_linked;       // word rewritten after it was read
  logic [2:0]  scan_used;         // vector bits of the held labels, kept current
  logic [2:0]  scan_fresh;
  logic [2:0]  scan_merged;
  logic [1:0]  pending_linked;

  // A word rewritten by a link or a write-back while the scan holds it is
  // stale. The label then belongs to the running processing and is neither
  // closed nor released.
  function automatic logic touched(input logic [8:0] label);
    return (link_valid & (link_loser == label)) | (wb_valid & wb_active & (wb_addr == label));
  endfunction
  logic [1:0]  scan_count;
  logic        scan_keep;
  logic        scan_pop;
  logic        scan_release;
  logic        scan_closing;
  logic        scan_old;
  logic [8:0]  scan_label;
  logic [6:0]  scan_word;
  logic [1:0]  scan_level;

  // RUN WORD FIFO
  logic [9:0]  list_count;
  logic        list_closed;
  logic [9:0]  read_pointer;
  logic [9:0]  add_count;         // adds issued
  logic [9:0]  done_count;        // adds past the execute stage
  logic [2:0]  read_pending;
  logic [8:0]  read_index_delay [2];

  // RUN WORD ARRIVAL
  logic [8:0]  arrive_index;
  logic [12:0] arrive_start;
  logic [12:0] arrive_stop;
  logic [28:0] arrive_amp;
  logic [8:0]  arrive_label;
  logic [31:0] arrive_group;      // arrive_label[8:4], one-hot
  logic [15:0] arrive_low;        // arrive_label[3:0], one-hot

  logic [8:0]  run_index [4];
  logic [12:0] run_start [4];
  logic [12:0] run_stop  [4];
  logic [28:0] run_amp   [4];
  logic [8:0]  run_label [4];
  logic [8:0]  run_orig  [4];
  logic [3:0]  run_merged;
  logic [3:0]  run_fresh;
  logic [2:0]  run_count;
  logic        run_pop;
  logic        run_update;
  logic [8:0]  run_update_label;

  assign list_count  = proc_parity ? list_count1 : list_count0;
  assign list_closed = proc_parity ? list_closed1 : list_closed0;

  assign eng_rd_req   = (state == StRun) & (read_pointer < list_count)
                      & ({1'b0, run_count} + {3'd0, read_pending[0]} + {3'd0, read_pending[1]}
                         + {3'd0, read_pending[2]} < 4'd4);
  assign eng_rd_list  = proc_parity;
  assign eng_rd_index = read_pointer[8:0];

  logic       book;
  logic [2:0] fill_level;

  assign fill_level = run_count - {2'd0, run_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 10'd0;
      read_pending <= 3'b000;
      run_count    <= 3'd0;
    end else begin
      read_pending <= {read_pending[1:0], eng_rd_req & eng_rd_grant};
      if (book) begin
        read_pointer <= 10'd0;
      end else if (eng_rd_req & eng_rd_grant) begin
        read_pointer <= read_pointer + 10'd1;
      end
      run_count <= fill_level + {2'd0, read_pending[2]};
    end
  end

  // The word is registered once before the FIFO, so that the lookups of its
  // label start from a register and not from the list read data. The label is
  // also kept decoded, as a group and a place in the group, since its bits as
  // a select would each fan out to hundreds of entries of the two vectors. The
  // decode loads in every cycle, because the lookups are only taken in the
  // cycle after a word arrives.
  always_ff @(posedge clk) begin
    read_index_delay[0] <= read_pointer[8:0];
    read_index_delay[1] <= read_index_delay[0];
    for (int g = 0; g < 32; g++) begin
      arrive_group[g] <= eng_rd_data[63:59] == 5'(g);
    end
    for (int k = 0; k < 16; k++) begin
      arrive_low[k] <= eng_rd_data[58:55] == 4'(k);
    end
    if (read_pending[1]) begin
      arrive_index <= read_index_delay[1];
      arrive_start <= eng_rd_data[12:0];
      arrive_stop  <= eng_rd_data[25:13];
      arrive_amp   <= eng_rd_data[54:26];
      arrive_label <= eng_rd_data[63:55];
    end
  end

  // OPERATION WINDOW
  // Operations stay in the window from issue until their results have been
  // applied here, five cycles later.
  logic [4:0] win_valid;
  logic [2:0] win_code [5];
  logic [8:0] win_root [5];
  logic [4:0] win_check;
  logic [4:0] win_epoch;          // held component an operation belongs to
  logic       issue_switch;
  logic       current_link;       // link of the held component
  logic       old_link;           // link of the component just switched out
  logic [2:0] slot;               // no read may issue in the cycle before a switch writes back
  logic       win_empty;
  logic       check_in_window;
  logic       split_ready;        // a load checked for the span limit may issue
  logic [2:0] check_hold;         // cycles left in which a checked load is in flight
  logic       batch_idle;         // closures of the last processing all issued
  logic       switch_ok;
  logic       close_in_window;
  logic       switch_in_flight;
  logic [8:0] writeback_addr;

  assign win_empty        = win_valid == 5'd0;
  assign check_in_window  = (|(win_valid & win_check)) | (check_hold != 3'd0);
  // A switch writes the held root back in its execute stage, so it only
  // waits until the products of earlier operations have landed.
  assign switch_ok        = win_valid[2:0] == 3'd0;
  assign close_in_window  = (win_valid[0] & (win_code[0] == OpClose)) | (win_valid[1] & (win_code[1] == OpClose))
                          | (win_valid[2] & (win_code[2] == OpClose)) | (win_valid[3] & (win_code[3] == OpClose))
                          | (win_valid[4] & (win_code[4] == OpClose));
  assign switch_in_flight = (win_valid[0] & ((win_code[0] == OpSwitchLoad) | (win_code[0] == OpSwitchEmpty)
                                             | (win_code[0] == OpFlush)))
                          | (win_valid[1] & ((win_code[1] == OpSwitchLoad) | (win_code[1] == OpSwitchEmpty)
                                             | (win_code[1] == OpFlush)));

  // HELD COMPONENT AS SEEN AT ISSUE
  logic       held_view;
  logic       comp_epoch;         // changes with every switch
  logic [8:0] comp_root;
  logic       alias_valid;
  logic [8:0] alias_label;
  logic [3:0] cache_valid;        // labels known to belong to the held component, newest first
  logic [8:0] cache_label [4];

  function automatic logic [3:0] cache_hits(input logic [8:0] label);
    logic [3:0] hit;
    for (int c = 0; c < 4; c++) begin
      hit[c] = cache_valid[c] & (cache_label[c] == label);
    end
    return hit;
  endfunction

  function automatic logic cached(input logic [8:0] label);
    return |cache_hits(label);
  endfunction

  function automatic logic member(input logic [8:0] label);
    logic in_window;
    in_window = 1'b0;
    for (int w = 0; w < 5; w++) begin
      in_window = in_window | (win_valid[w] & (win_epoch[w] == comp_epoch) & (win_code[w] == OpMerge)
                               & (win_root[w] == label));
    end
    return held_view & ((label == comp_root) | (alias_valid & (label == alias_label))
                        | cached(label) | in_window);
  endfunction

  // A root named by a link in flight may still lose it, and its rank may
  // still change. Only a further link may name it before the link has landed,
  // and only if that link is the latest one in flight, whose result the
  // feature store forwards.
  logic [4:0] win_link;
  logic [4:0] win_latest;         // latest link in flight, one-hot

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int w = 0; w < 5; w++) begin
      win_link[w]   = win_valid[w] & (win_code[w] == OpLink);
      win_latest[w] = win_link[w] & ~seen;
      seen          = seen | win_link[w];
    end
  end

  function automatic logic [4:0] link_hits(input logic [8:0] label);
    logic [4:0] hit;
    for (int w = 0; w < 5; w++) begin
      hit[w] = win_link[w] & ((win_root[w] == label) | (link_flight[w] == label));
    end
    hit[3] = hit[3] | (win_link[3] & (link_winner_next == label));
    hit[4] = hit[4] | (win_link[4] & (link_winner == label));
    return hit;
  endfunction

  function automatic logic linking(input logic [8:0] label);
    return |link_hits(label);
  endfunction

  function automatic logic linking_earlier(input logic [8:0] label);
    return |(link_hits(label) & ~win_latest);
  endfunction

  // FIND STATE
  typedef enum logic [1:0] {
    FindRead,
    FindWait,
    FindData,
    FindCheck
  } find_state_t;

  find_state_t find_state;
  logic [8:0]  find_first;
  logic [8:0]  find_current;
  logic [3:0]  find_hops;
  logic [1:0]  find_kind;
  logic        find_done;
  logic        find_compress;
  logic        parent_free;       // no link or write-back uses u_parent
  logic [8:0]  find_parent;
  logic        find_merged;       // merged bit of find_parent, kept current

  // ISSUE
  logic       issue;
  logic [2:0] issue_code;
  logic [8:0] issue_root;
  logic       issue_check;
  logic       issue_add;
  logic       cache_set;
  logic       find_start;
  logic [1:0] find_target;        // 0 merge a, 1 merge b, 2 run label
  logic [8:0] find_label;
  logic       close_issue;

  logic       close_candidate_valid;
  logic [8:0] close_candidate;

  logic merge_candidate;
  logic merge_waits;
  logic link_now;
  logic merge_chained;            // the head names a root of the latest link in flight
  logic chain_ok;
  logic link_spaced;              // no link issued in the cycle before
  logic follow_shares;
  logic read_ok_link;
  logic run_waits;
  logic issue_link;

  // COMBINE STATE
  // A link leaves its loser owed, with its features still at its own address.
  // A combine finds the loser's root, brings the root into the held registers
  // and adds the loser's features to it.
  typedef enum logic [1:0] {
    CmbIdle,
    CmbFind,
    CmbReady
  } combine_state_t;

  combine_state_t combine_state;
  logic [511:0]   owed;
  logic           owed_any;
  logic           combine_pick_valid;
  logic [8:0]     combine_pick;
  logic [8:0]     combine_root;
  logic           combine_root_merged;  // kept current
  logic           combine_find;
  logic           combine_issue;
  logic [2:0]     link_settle;          // cycles until a link issued last is in the owed vector
  logic ma;
  logic mb;
  logic ra;
  logic rb;
  logic rl;
  logic ml;
  logic fl;
  logic read_ok_a;
  logic read_ok_b;
  logic read_ok_l;
  logic read_ok_c;

  // A run's merges come ahead of its add, which then marks the merged root
  // active. Spilled merges of the processed sweep therefore hold its adds.
  // A merge of the next sweep may meet a root whose first add of this sweep
  // is still queued, so that it has no features yet. It waits for that add,
  // and the adds go ahead of it meanwhile.
  assign merge_waits     = (mq_fresh_a & ~member(mq_a)) | (mq_fresh_b & ~member(mq_b));
  assign merge_chained   = linking(mq_a) | linking(mq_b);
  assign merge_candidate = (state == StRun) & mq_valid & ~merge_waits & ~linking_earlier(mq_a)
                         & ~linking_earlier(mq_b) & (~merge_chained | chain_ok);

  // Under a backlog, two roots outside the held component are linked at once
  // and combined later. A head whose first label the next merge shares, as in
  // a run that bridges several components, takes the switch instead, so that
  // the merges behind it go to the held root at one per cycle.
  assign follow_shares = mq_follow_valid & (mq_follow_a == mq_a);
  assign link_now      = mq_crowded & ~follow_shares;
  assign merge_backlog = mq_follow_valid;
  assign chain_ok      = link_now & merge_root & second_root & ~member(mq_a) & ~member(mq_b);
  assign link_spaced   = ~win_link[0];
  assign run_waits     = linking(run_label[0]);
  assign look_second     = mq_b;

  assign merge_root   = ~mq_merged_a;
  assign find_root    = ~find_merged;
  assign run_root     = ~run_merged[0];
  assign merge_aging  = aging_match(mq_a);
  assign run_aging    = aging_match(run_label[0]);

  assign first_root   = merge_candidate ? merge_root : ((state == StFind) ? find_root : run_root);
  assign first_fresh  = run_fresh[0];
  assign second_root  = ~mq_merged_b;
  assign second_aging = aging_match(look_second);

  // A split plot goes to the closer in the execute stage, after the closures
  // of the previous processing, so a checked load waits for an idle closer.
  assign split_ready = win_empty & closer_ready & batch_idle;

  always_comb begin
    ma = member(mq_a);
    mb = member(mq_b);
    ra = merge_root;
    rb = second_root;
    ml = member(run_label[0]);
    rl = run_root;
    fl = first_fresh;
    read_ok_a = ~slot[2] & ~(switch_in_flight & (writeback_addr == mq_a)) & (~merge_aging | split_ready);
    read_ok_b = ~slot[2] & ~(switch_in_flight & (writeback_addr == mq_b)) & (~second_aging | split_ready);
    read_ok_l = ~slot[2] & (~run_aging | split_ready);
    read_ok_c = ~slot[2] & ~(switch_in_flight & (writeback_addr == close_candidate));
    read_ok_link = ~slot[2] & link_spaced
                 & ~(switch_in_flight & ((writeback_addr == mq_a) | (writeback_addr == mq_b)));
  end

  always_comb begin
    issue       = 1'b0;
    issue_code  = OpMerge;
    issue_root  = mq_b;
    issue_check = 1'b0;
    issue_add   = 1'b0;
    issue_link  = 1'b0;
    combine_find  = 1'b0;
    combine_issue = 1'b0;
    mq_pop      = 1'b0;
    run_pop     = 1'b0;
    cache_set   = 1'b0;
    find_start  = 1'b0;
    find_target = 2'd0;
    find_label  = mq_a;
    close_issue = 1'b0;

    // Nothing issues while a checked load is in flight.
    if (check_in_window) begin
      find_start = 1'b0;
    end else if (merge_candidate & merge_chained) begin
      if (read_ok_link) begin
        issue       = 1'b1;
        issue_code  = OpLink;
        issue_root  = mq_a;
        issue_link  = 1'b1;
        mq_pop      = 1'b1;
      end
    end else if (merge_candidate) begin
      if (ma & mb) begin
        mq_pop = 1'b1;
      end else if (ma & rb) begin
        if (read_ok_b) begin
          issue       = 1'b1;
          issue_root  = mq_b;
          issue_check = second_aging;
          mq_pop      = 1'b1;
          cache_set   = 1'b1;
        end
      end else if (mb & ra) begin
        if (read_ok_a) begin
          issue       = 1'b1;
          issue_root  = mq_a;
          issue_check = merge_aging;
          mq_pop      = 1'b1;
          cache_set   = 1'b1;
        end
      end else if (ra & rb & (mq_a == mq_b)) begin
        mq_pop = 1'b1;
      end else if (ra & rb & link_now) begin
        if (read_ok_link) begin
          issue       = 1'b1;
          issue_code  = OpLink;
          issue_root  = mq_a;
          issue_link  = 1'b1;
          mq_pop      = 1'b1;
        end
      end else if (ra & rb) begin
        // Hold the root of b and merge a into it. The run's label a is then
        // cached for the further merges and the add of its run.
        if (switch_ok & read_ok_b) begin
          issue       = 1'b1;
          issue_code  = OpSwitchLoad;
          issue_root  = mq_b;
          issue_check = second_aging;
        end
      end else begin
        find_start  = 1'b1;
        find_target = (~ma & ~ra) ? 2'd0 : 2'd1;
        find_label  = (~ma & ~ra) ? mq_a : mq_b;
      end
    end else if ((state == StRun) & (run_count != 3'd0) & ~run_waits & ~merge_waiting[proc_parity]) begin
      if (ml) begin
        if (rewrite_room) begin
          issue      = 1'b1;
          issue_code = OpAdd;
          issue_root = run_label[0];
          issue_add  = 1'b1;
          run_pop    = 1'b1;
        end
      end else if (fl) begin
        if (switch_ok & ~slot[2] & rewrite_room) begin
          issue       = 1'b1;
          issue_code  = OpSwitchEmpty;
          issue_root  = run_label[0];
          issue_add   = 1'b1;
          run_pop     = 1'b1;
        end
      end else if (rl) begin
        if (switch_ok & read_ok_l & rewrite_room) begin
          issue       = 1'b1;
          issue_code  = OpSwitchLoad;
          issue_root  = run_label[0];
          issue_check = run_aging;
          issue_add   = 1'b1;
          run_pop     = 1'b1;
        end
      end else begin
        find_start  = 1'b1;
        find_target = 2'd2;
        find_label  = run_label[0];
      end
    end else if ((state == StRun) & (run_count == 3'd0) & (combine_state == CmbIdle) & combine_pick_valid) begin
      combine_find = 1'b1;
      find_start   = 1'b1;
      find_target  = 2'd3;
      find_label   = combine_pick;
    end else if ((state == StRun) & (run_count == 3'd0) & (combine_state == CmbReady) & ~combine_root_merged
                 & ~linking(combine_root)) begin
      if (member(combine_root)) begin
        if (~slot[2] & ~(switch_in_flight & (writeback_addr == combine_pick))
            & (~aging_match(combine_pick) | split_ready)) begin
          issue         = 1'b1;
          issue_code    = OpCombine;
          issue_root    = combine_pick;
          issue_check   = aging_match(combine_pick);
          combine_issue = 1'b1;
        end
      end else if (switch_ok & ~slot[2] & ~(switch_in_flight & (writeback_addr == combine_root))
                   & (~aging_match(combine_root) | split_ready)) begin
        issue       = 1'b1;
        issue_code  = OpSwitchLoad;
        issue_root  = combine_root;
        issue_check = aging_match(combine_root);
      end
    end else if ((state == StFlush) & switch_ok & ~slot[2]) begin
      if (held_view) begin
        issue      = 1'b1;
        issue_code = OpFlush;
        issue_root = comp_root;
      end
    end

    // Closures use any cycle that no other operation takes.
    if (~issue & close_candidate_valid & closer_ready & ~close_in_window & ~check_in_window & read_ok_c) begin
      issue       = 1'b1;
      issue_code  = OpClose;
      issue_root  = close_candidate;
      issue_check = 1'b0;
      close_issue = 1'b1;
      find_start  = 1'b0;
    end
  end

  assign op_valid = issue;
  assign op_add   = issue_add;
  assign op_code  = issue_code;
  assign op_root  = issue_root;
  assign op_other = mq_b;
  assign op_check = issue_check;
  assign op_start = run_start[0];
  assign op_end   = run_stop[0];
  assign op_amp   = run_amp[0];
  assign op_index = run_index[0];
  assign op_list  = proc_parity;
  assign op_label = run_orig[0];
  assign op_next  = mq_parity != proc_parity;

  // A run whose label is not a root must have its label rewritten, so that
  // the label does not spread to the next sweep after its release.
  assign op_rewrite = (run_label[0] != run_orig[0]) | ~first_root;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_hold <= 3'd0;
    end else if (issue & issue_check) begin
      check_hold <= 3'd7;
    end else if (check_hold != 3'd0) begin
      check_hold <= check_hold - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 5'd0;
      slot      <= 3'd0;
    end else begin
      win_valid <= {win_valid[3:0], issue};
      slot      <= {slot[1:0], issue & ((issue_code == OpSwitchLoad) | (issue_code == OpSwitchEmpty)
                                       | (issue_code == OpFlush) | (issue_code == OpLink))};
    end
  end

  always_ff @(posedge clk) begin
    win_code[0]  <= issue_code;
    win_root[0]  <= issue_root;
    win_check[0] <= issue_check;
    win_epoch[0] <= issue_switch ? ~comp_epoch : comp_epoch;
    for (int w = 1; w < 5; w++) begin
      win_code[w]  <= win_code[w - 1];
      win_root[w]  <= win_root[w - 1];
      win_check[w] <= win_check[w - 1];
      win_epoch[w] <= win_epoch[w - 1];
    end
  end

  // HELD VIEW UPDATE
  // The cache keeps the most recently used labels of the held component, so
  // a label that recurs in a burst of merges stays in it.
  logic       cache_touch;
  logic [8:0] renamed_root;
  logic [8:0] cache_data;
  logic       find_member;
  logic [3:0] touch_hits;
  logic [3:0] cache_shift;        // entries that move down one place

  assign cache_touch  = cache_set | find_member;
  assign renamed_root = current_link ? link_winner : comp_root;
  assign cache_data  = cache_set ? mq_a : find_first;
  assign touch_hits  = cache_hits(cache_data);

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int c = 0; c < 4; c++) begin
      cache_shift[c] = ~seen;
      seen = seen | touch_hits[c];
    end
  end

  // A link of the component that was just switched out only moves the
  // address of its pending write-back.
  assign issue_switch = issue & ((issue_code == OpSwitchLoad) | (issue_code == OpSwitchEmpty) | (issue_code == OpFlush));
  assign current_link = link_valid & ~link_owed & (win_epoch[4] == comp_epoch);
  assign old_link     = link_valid & ~link_owed & (win_epoch[4] != comp_epoch);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_view      <= 1'b0;
      comp_epoch     <= 1'b0;
      comp_root      <= 9'd0;
      alias_valid    <= 1'b0;
      alias_label    <= 9'd0;
      cache_valid    <= 4'd0;
      writeback_addr <= 9'd0;
    end else begin
      if (issue_switch) begin
        held_view      <= issue_code != OpFlush;
        comp_epoch     <= ~comp_epoch;
        comp_root      <= issue_root;
        alias_valid    <= 1'b0;
        cache_valid    <= 4'd0;
        writeback_addr <= renamed_root;
      end else begin
        if (current_link & (link_winner != comp_root)) begin
          alias_valid <= 1'b1;
          alias_label <= comp_root;
          comp_root   <= link_winner;
        end
        if (old_link) begin
          writeback_addr <= link_winner;
        end
        if (cache_touch) begin
          cache_valid[0] <= 1'b1;
          for (int c = 1; c < 4; c++) begin
            if (cache_shift[c]) begin
              cache_valid[c] <= cache_valid[c - 1];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cache_touch) begin
      cache_label[0] <= cache_data;
      for (int c = 1; c < 4; c++) begin
        if (cache_shift[c]) begin
          cache_label[c] <= cache_label[c - 1];
        end
      end
    end
  end

  // FIND
  // One u_parent read per hop. The root is written back into the starting
  // label after two or more hops, when the port is free. A find may run
  // while merges are still in flight: a root it ends on that is being merged
  // is found in the window when the operation is looked at again.
  logic        parent_select;
  logic        parent_write;
  logic [8:0]  parent_address;
  logic [15:0] parent_data;
  logic [15:0] parent_mask;
  logic [15:0] parent_read_data;

  assign find_done = (state == StFind) & (find_state == FindCheck) & find_root;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      find_state   <= FindRead;
      find_first   <= 9'd0;
      find_current <= 9'd0;
      find_hops    <= 4'd0;
      find_kind    <= 2'd0;
      find_parent  <= 9'd0;
      find_merged  <= 1'b0;
    end else begin
      // The parent's merged bit is looked up as the word arrives, so that the
      // root check and everything it steers start from a flop.
      if ((state == StFind) & (find_state == FindData)) begin
        find_merged <= merged_next(merged[parent_read_data[8:0]], parent_read_data[8:0]);
      end else begin
        find_merged <= merged_next(find_merged, find_parent);
      end
      if (find_start) begin
        find_state   <= FindRead;
        find_first   <= find_label;
        find_current <= find_label;
        find_hops    <= 4'd0;
        find_kind    <= find_target;
      end else if (state == StFind) begin
        case (find_state)
          FindRead: begin
            if (parent_free) begin
              find_state <= FindWait;
              find_hops  <= find_hops + 4'd1;
            end
          end
          FindWait: begin
            find_state <= FindData;
          end
          FindData: begin
            find_parent <= parent_read_data[8:0];
            find_state  <= FindCheck;
          end
          default: begin
            find_current <= find_parent;
            find_state   <= FindRead;
          end
        endcase
      end
    end
  end

  assign parent_free   = ~link_valid & ~(wb_valid & wb_active);
  assign find_compress = find_done & (find_hops >= 4'd2) & parent_free;
  assign find_member   = find_done & member(find_parent);

  assign mq_update   = find_done & ~find_kind[1];
  assign mq_update_a = (find_kind == 2'd0) ? find_parent : mq_a;
  assign mq_update_b = (find_kind == 2'd1) ? find_parent : mq_b;
  assign run_update       = find_done & (find_kind == 2'd2);
  assign run_update_label = find_parent;

  // RUN LOOKUPS
  function automatic logic decoded_bit(input logic [511:0] vector, input logic [31:0] group,
                                       input logic [15:0] low);
    logic [31:0] in_group;
    for (int g = 0; g < 32; g++) begin
      in_group[g] = |(vector[g * 16 +: 16] & low);
    end
    return |(in_group & group);
  endfunction

  logic [3:0] run_merged_kept;
  logic [3:0] run_fresh_kept;
  logic       arrive_merged;
  logic       arrive_fresh;
  logic       update_fresh;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      run_merged_kept[e] = merged_next(run_merged[e], run_label[e]);
      run_fresh_kept[e]  = fresh_next(run_fresh[e], run_label[e]);
    end
    arrive_merged = merged_next(decoded_bit(merged, arrive_group, arrive_low), arrive_label);
    arrive_fresh  = fresh_next(decoded_bit(fresh, arrive_group, arrive_low), arrive_label);
    update_fresh  = fresh_next(fresh[find_parent], find_parent);
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (read_pending[2] & (fill_level == 3'(e))) begin
        run_index[e]  <= arrive_index;
        run_start[e]  <= arrive_start;
        run_stop[e]   <= arrive_stop;
        run_amp[e]    <= arrive_amp;
        run_label[e]  <= arrive_label;
        run_orig[e]   <= arrive_label;
        run_merged[e] <= arrive_merged;
        run_fresh[e]  <= arrive_fresh;
      end else if (run_pop & (e < 3)) begin
        run_index[e]  <= run_index[(e + 1) % 4];
        run_start[e]  <= run_start[(e + 1) % 4];
        run_stop[e]   <= run_stop[(e + 1) % 4];
        run_amp[e]    <= run_amp[(e + 1) % 4];
        run_label[e]  <= run_label[(e + 1) % 4];
        run_orig[e]   <= run_orig[(e + 1) % 4];
        run_merged[e] <= run_merged_kept[(e + 1) % 4];
        run_fresh[e]  <= run_fresh_kept[(e + 1) % 4];
      end else if (run_update & (e == 0)) begin
        run_label[e]  <= run_update_label;
        run_merged[e] <= merged_next(1'b0, run_update_label);
        run_fresh[e]  <= update_fresh;
      end else begin
        run_merged[e] <= run_merged_kept[e];
        run_fresh[e]  <= run_fresh_kept[e];
      end
    end
  end

  // MERGE HEAD LOOKUPS
  always_ff @(posedge clk) begin
    if (mq_update) begin
      mq_merged_a <= (find_kind == 2'd0) ? merged_next(1'b0, find_parent) : merged_next(mq_merged_a, mq_a);
      mq_merged_b <= (find_kind == 2'd1) ? merged_next(1'b0, find_parent) : merged_next(mq_merged_b, mq_b);
      mq_fresh_a  <= (find_kind == 2'd0) ? update_fresh : fresh_next(mq_fresh_a, mq_a);
      mq_fresh_b  <= (find_kind == 2'd1) ? update_fresh : fresh_next(mq_fresh_b, mq_b);
    end else if (mq_load) begin
      mq_merged_a <= merged_next(merged[mq_follow_a], mq_follow_a);
      mq_merged_b <= merged_next(merged[mq_follow_b], mq_follow_b);
      mq_fresh_a  <= fresh_next(fresh[mq_follow_a], mq_follow_a);
      mq_fresh_b  <= fresh_next(fresh[mq_follow_b], mq_follow_b);
    end else begin
      mq_merged_a <= merged_next(mq_merged_a, mq_a);
      mq_merged_b <= merged_next(mq_merged_b, mq_b);
      mq_fresh_a  <= fresh_next(mq_fresh_a, mq_a);
      mq_fresh_b  <= fresh_next(mq_fresh_b, mq_b);
    end
  end

  // PARENT MACRO
  // Spare bits of a root hold its last active sweep (mod 128), those of a
  // merged label the sweep whose walker pushed the merge (mod 8).
  logic       scan_read;

  always_comb begin
    parent_select  = 1'b0;
    parent_write   = 1'b0;
    parent_address = find_current;
    parent_data    = {proc_sweep[2:0] + {2'd0, link_next}, 4'd0, link_winner};
    parent_mask    = 16'hffff;
    scan_read      = 1'b0;
    if (link_valid) begin
      parent_select  = 1'b1;
      parent_write   = 1'b1;
      parent_address = link_loser;
    end else if (wb_valid & wb_active) begin
      parent_select  = 1'b1;
      parent_write   = 1'b1;
      parent_address = wb_addr;
      parent_data    = {proc_sweep[6:0], 9'd0};
      parent_mask    = 16'hfe00;
    end else if (find_compress) begin
      parent_select  = 1'b1;
      parent_write   = 1'b1;
      parent_address = find_first;
      parent_data    = {7'd0, find_parent};
      parent_mask    = 16'h01ff;
    end else if ((state == StFind) & (find_state == FindRead)) begin
      parent_select  = 1'b1;
    end else if (scan_want) begin
      parent_select  = 1'b1;
      parent_address = scan_pointer[8:0];
      scan_read      = 1'b1;
    end
  end

  sram_512x16 u_parent (
    .clk        (clk),
    .select     (parent_select),
    .write      (parent_write),
    .address    (parent_address),
    .write_data (parent_data),
    .write_mask (parent_mask),
    .read_data  (parent_read_data)
  );

  // PROCESSING STATE
  logic end_of_sweep;

  assign end_of_sweep = (state == StRun) & list_closed & (sweep_number != proc_sweep)
                      & (add_count == list_count) & (run_count == 3'd0) & (read_pending == 3'b000)
                      & ~(mq_valid & (mq_parity == proc_parity)) & ~merge_waiting[proc_parity]
                      & ~owed_any & ~combine_pick_valid & (combine_state == CmbIdle) & (link_settle == 3'd0);

  assign book = (state == StWaitBatch) & batch_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= StRun;
    end else begin
      case (state)
        StRun: begin
          if (find_start) begin
            state <= StFind;
          end else if (end_of_sweep) begin
            state <= StFlush;
          end
        end
        StFind: begin
          if (find_done) begin
            state <= StRun;
          end
        end
        StFlush: begin
          if (switch_ok & ~slot[2] & (~held_view | issue)) begin
            state <= StDrain;
          end
        end
        StDrain: begin
          if (win_empty & ~rewrite_pending) begin
            state <= StWaitBatch;
          end
        end
        default: begin
          if (book) begin
            state <= StRun;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_sweep  <= 12'd0;
      close_sweep <= 12'd0;
      add_count   <= 10'd0;
      done_count  <= 10'd0;
    end else begin
      if (book) begin
        proc_sweep  <= proc_sweep + 12'd1;
        close_sweep <= proc_sweep - 12'd1;
        add_count   <= 10'd0;
        done_count  <= 10'd0;
      end else begin
        if (issue_add & run_pop) begin
          add_count <= add_count + 10'd1;
        end
        if (add_valid) begin
          done_count <= done_count + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_azimuth[sweep_number[0]] <= sweep_start_azimuth;
    end
  end

  // ORDER CHECK
  // A previous-list entry read before its add has rewritten it may carry a
  // label merged one processing earlier. Such labels are then kept for one
  // more processing instead of being released. The walker read is compared
  // one cycle later, and a read in the cycle of the book is ignored.
  logic [9:0] safe_count;
  logic       walk_seen;
  logic [8:0] walk_seen_index;
  logic [9:0] walk_seen_safe;
  logic       race_hit;

  assign safe_count = rewrite_pending ? {1'b0, rewrite_oldest} : done_count;
  assign race_hit   = walk_seen & ({1'b0, walk_seen_index} >= walk_seen_safe);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_seen <= 1'b0;
    end else begin
      walk_seen <= walk_read & (walk_read_list == proc_parity) & ~book;
    end
  end

  always_ff @(posedge clk) begin
    walk_seen_index <= walk_read_index;
    walk_seen_safe  <= safe_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      race <= 1'b0;
    end else if (book) begin
      race <= 1'b0;
    end else if (race_hit) begin
      race <= 1'b1;
    end
  end

  // VECTOR UPDATES
  // A label is marked in use and fresh when it is reserved for the offer
  // queue, so the search never finds it again. It is counted in use when the
  // walker takes it. A release is registered before it reaches the vectors.
  logic         alloc_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= alloc_take;
    end
  end

  logic         release_valid;
  logic [8:0]   release_label;
  logic [31:0]  free_group;       // group of free_label when free_valid, one-hot
  logic [15:0]  free_low;
  logic [511:0] pick_hot;
  logic [511:0] wb_hot;
  logic [511:0] loser_hot;
  logic [511:0] free_hot;

  // A compare per bit maps to a predecoded one-hot, where a shift would map
  // to nine levels of multiplexers.
  function automatic logic [511:0] decode(input logic valid, input logic [8:0] label);
    logic [511:0] hot;
    for (int i = 0; i < 512; i++) begin
      hot[i] = valid & (label == 9'(i));
    end
    return hot;
  endfunction

  assign release_valid = close_valid | scan_release;
  assign release_label = close_valid ? close_root : scan_label;
  assign wb_hot        = decode(wb_valid, wb_addr);
  assign loser_hot     = decode(link_valid, link_loser);

  // The pick and the free label reach the search in their first cycle, so
  // both are kept as a one-hot group and a one-hot place, decoded a cycle
  // ahead. Each bit then drives 16 or 32 entries and no decode gates.
  always_comb begin
    for (int i = 0; i < 512; i++) begin
      pick_hot[i] = pick_group[i / 16] & pick_low[i % 16];
      free_hot[i] = free_group[i / 16] & free_low[i % 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_group <= '0;
    end else begin
      free_valid <= release_valid;
      for (int g = 0; g < 32; g++) begin
        free_group[g] <= release_valid & (release_label[8:4] == 5'(g));
      end
    end
  end

  always_ff @(posedge clk) begin
    free_label <= release_label;
    for (int k = 0; k < 16; k++) begin
      free_low[k] <= release_label[3:0] == 4'(k);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_use <= '0;
      fresh  <= '0;
      merged <= '0;
    end else begin
      in_use <= (in_use | pick_hot) & ~free_hot;
      fresh  <= (fresh & ~wb_hot) | pick_hot;
      merged <= (merged | loser_hot) & ~free_hot;
    end
  end

  logic [3:0] aging_hit;
  logic [3:0] aging_free;
  logic [3:0] aging_insert;

  always_comb begin
    logic placed;
    placed = 1'b0;
    for (int e = 0; e < 4; e++) begin
      aging_hit[e]    = aging_valid[e] & (aging_label[e] == wb_addr);
      aging_free[e]   = ~aging_valid[e];
      aging_insert[e] = 1'b0;
    end
    for (int e = 0; e < 4; e++) begin
      if (aging_free[e] & ~placed & ~(|aging_hit)) begin
        aging_insert[e] = 1'b1;
        placed          = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aging_valid    <= 4'd0;
      aging_parity   <= 4'd0;
      aging_overflow <= 2'd0;
    end else if (book) begin
      for (int e = 0; e < 4; e++) begin
        if (aging_parity[e] != proc_parity) begin
          aging_valid[e] <= 1'b0;
        end
      end
      aging_overflow[~proc_parity] <= 1'b0;
    end else if (wb_valid) begin
      for (int e = 0; e < 4; e++) begin
        if (aging_hit[e] | aging_insert[e]) begin
          aging_valid[e]  <= wb_aging;
          aging_parity[e] <= proc_parity;
        end
      end
      if (wb_aging & ~(|aging_hit) & ~(|aging_free)) begin
        aging_overflow[proc_parity] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (wb_valid & aging_insert[e]) begin
        aging_label[e] <= wb_addr;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_use_count <= 10'd0;
    end else begin
      in_use_count <= in_use_count + {9'd0, alloc_valid} - {9'd0, free_valid};
    end
  end

  // COMBINES
  // Owed losers are taken in label order, one group of sixteen per cycle.
  // Their finds and switches go after the merges and adds.
  logic [4:0]   combine_group;
  logic [15:0]  combine_bits;
  logic [3:0]   combine_low;
  logic [511:0] owed_hot;
  logic [511:0] combined_hot;
  logic         combine_issued;   // the picked label's combine issued in the cycle before

  assign owed_hot     = link_owed ? loser_hot : '0;
  assign combined_hot = decode(combine_issued, combine_pick);
  assign combine_bits = owed[combine_group * 16 +: 16];

  always_comb begin
    combine_low = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (combine_bits[k]) begin
        combine_low = 4'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed               <= '0;
      owed_any           <= 1'b0;
      combine_group      <= 5'd0;
      combine_pick_valid <= 1'b0;
      combine_pick       <= 9'd0;
      combine_state      <= CmbIdle;
      combine_issued     <= 1'b0;
      link_settle        <= 3'd0;
    end else begin
      owed           <= (owed | owed_hot) & ~combined_hot;
      combine_issued <= combine_issue;
      owed_any       <= |owed;
      if (issue & issue_link) begin
        link_settle <= 3'd7;
      end else if (link_settle != 3'd0) begin
        link_settle <= link_settle - 3'd1;
      end
      if (~combine_pick_valid & ~combine_issued) begin
        if (|combine_bits) begin
          combine_pick_valid <= 1'b1;
          combine_pick       <= {combine_group, combine_low};
        end else begin
          combine_group <= combine_group + 5'd1;
        end
      end else if (combine_issue) begin
        combine_pick_valid <= 1'b0;
      end
      case (combine_state)
        CmbIdle: begin
          if (combine_find & find_start) begin
            combine_state <= CmbFind;
          end
        end
        CmbFind: begin
          if (find_done) begin
            combine_state <= CmbReady;
          end
        end
        default: begin
          if (combine_issue | combine_root_merged) begin
            combine_state <= CmbIdle;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((combine_state == CmbFind) & find_done) begin
      combine_root        <= find_parent;
      combine_root_merged <= merged_next(1'b0, find_parent);
    end else begin
      combine_root_merged <= merged_next(combine_root_merged, combine_root);
    end
  end

  // CLOSURE SCAN
  // After each processing every label's u_parent word is read once. A root
  // last active in the sweep before the processed one closes, and labels
  // merged before the processing just ended are released. After a read out
  // of order, merged labels are kept until the next scan.
  assign scan_label = scan_labels[0];
  assign scan_word  = scan_words[0];
  assign scan_want  = scan_active & (scan_pointer != 10'd512)
                    & ({1'b0, scan_count} + {1'b0, scan_pending[0]} + {1'b0, scan_pending[1]} < 3'd3);

  always_comb begin
    scan_closing = (scan_count != 2'd0) & scan_used[0] & ~scan_fresh[0] & ~scan_merged[0] & ~scan_linked[0]
                 & (scan_word == proc_sweep[6:0] - 7'd2);
    scan_old     = (scan_count != 2'd0) & scan_used[0] & scan_merged[0] & ~scan_keep & ~scan_linked[0]
                 & (scan_word[6:4] != proc_sweep[2:0] + 3'd1) & (scan_word[6:4] != proc_sweep[2:0])
                 & (scan_word[6:4] != proc_sweep[2:0] - 3'd1);
    scan_release = scan_old & ~close_valid;
    scan_pop     = (scan_count != 2'd0) & (scan_closing ? ~close_candidate_valid : ~(scan_old & close_valid));
  end

  assign scan_level = scan_count - {1'b0, scan_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active           <= 1'b0;
      scan_pointer          <= 10'd0;
      scan_pending          <= 2'b00;
      scan_count            <= 2'd0;
      scan_keep             <= 1'b0;
      scan_linked           <= 3'd0;
      pending_linked        <= 2'd0;
      close_candidate_valid <= 1'b0;
      close_candidate       <= 9'd0;
    end else begin
      scan_pending <= {scan_pending[0], scan_read};
      scan_count   <= scan_level + {1'b0, scan_pending[1]};
      pending_linked[0] <= scan_read & touched(scan_pointer[8:0]);
      pending_linked[1] <= pending_linked[0] | touched(scan_delay[0]);
      for (int e = 0; e < 3; e++) begin
        if (scan_pending[1] & (scan_level == 2'(e))) begin
          scan_linked[e] <= pending_linked[1] | touched(scan_delay[1]);
        end else if (scan_pop & (e < 2)) begin
          scan_linked[e] <= scan_linked[(e + 1) % 3] | touched(scan_labels[(e + 1) % 3]);
        end else begin
          scan_linked[e] <= scan_linked[e] | touched(scan_labels[e]);
        end
      end
      if (book) begin
        scan_active  <= 1'b1;
        scan_pointer <= 10'd0;
        scan_keep    <= race | race_hit;
      end else begin
        if (scan_read) begin
          scan_pointer <= scan_pointer + 10'd1;
        end
        if ((scan_pointer == 10'd512) & (scan_pending == 2'b00) & (scan_level == 2'd0)) begin
          scan_active <= 1'b0;
        end
      end
      if (scan_pop & scan_closing) begin
        close_candidate_valid <= 1'b1;
        close_candidate       <= scan_label;
      end else if (close_issue) begin
        close_candidate_valid <= 1'b0;
      end
    end
  end

  // SCAN LOOKUPS
  logic [2:0] scan_used_kept;
  logic [2:0] scan_fresh_kept;
  logic [2:0] scan_merged_kept;
  logic       loaded_used;
  logic       loaded_fresh;
  logic       loaded_merged;
  logic       ahead_used;         // bits of scan_delay[1], looked up a cycle ahead
  logic       ahead_fresh;
  logic       ahead_merged;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      scan_used_kept[e]   = used_next(scan_used[e], scan_labels[e]);
      scan_fresh_kept[e]  = fresh_next(scan_fresh[e], scan_labels[e]);
      scan_merged_kept[e] = merged_next(scan_merged[e], scan_labels[e]);
    end
    loaded_used   = used_next(ahead_used, scan_delay[1]);
    loaded_fresh  = fresh_next(ahead_fresh, scan_delay[1]);
    loaded_merged = merged_next(ahead_merged, scan_delay[1]);
  end

  always_ff @(posedge clk) begin
    ahead_used    <= used_next(in_use[scan_delay[0]], scan_delay[0]);
    ahead_fresh   <= fresh_next(fresh[scan_delay[0]], scan_delay[0]);
    ahead_merged  <= merged_next(merged[scan_delay[0]], scan_delay[0]);
    scan_delay[0] <= scan_pointer[8:0];
    scan_delay[1] <= scan_delay[0];
    for (int e = 0; e < 3; e++) begin
      if (scan_pending[1] & (scan_level == 2'(e))) begin
        scan_labels[e] <= scan_delay[1];
        scan_words[e]  <= parent_read_data[15:9];
        scan_used[e]   <= loaded_used;
        scan_fresh[e]  <= loaded_fresh;
        scan_merged[e] <= loaded_merged;
      end else if (scan_pop & (e < 2)) begin
        scan_labels[e] <= scan_labels[(e + 1) % 3];
        scan_words[e]  <= scan_words[(e + 1) % 3];
        scan_used[e]   <= scan_used_kept[(e + 1) % 3];
        scan_fresh[e]  <= scan_fresh_kept[(e + 1) % 3];
        scan_merged[e] <= scan_merged_kept[(e + 1) % 3];
      end else begin
        scan_used[e]   <= scan_used_kept[e];
        scan_fresh[e]  <= scan_fresh_kept[e];
        scan_merged[e] <= scan_merged_kept[e];
      end
    end
  end

  assign batch_idle = ~scan_active & ~close_candidate_valid & ~close_in_window;

  // FREE LABEL SEARCH
  // Stage one finds the two lowest free labels of each group of sixteen. A
  // label reserved or freed in this cycle is counted as it will be. Stage two
  // picks the lowest group in three levels (halves, blocks of four) and queues
  // the pick, which is reserved in the next cycle. Stage one has not seen that
  // reservation yet, so its group offers its second label instead.
  logic [31:0]  group_any;
  logic [31:0]  group_two;
  logic [3:0]   group_low    [32];
  logic [3:0]   group_second [32];
  logic [31:0]  search_any;
  logic [31:0]  search_two;
  logic [3:0]   search_low    [32];
  logic [3:0]   search_second [32];
  logic [511:0] search_use;

  assign search_use = (in_use | pick_hot) & ~free_hot;

  // Each group is searched as four nibbles, to keep the chain short.
  always_comb begin
    logic [3:0] nibble_any;
    logic [3:0] nibble_two;
    logic [1:0] nibble_low    [4];
    logic [1:0] nibble_second [4];
    logic       first_seen;
    logic       next_seen;
    logic [1:0] first_nibble;
    logic [1:0] next_nibble;
    logic [3:0] free;
    for (int g = 0; g < 32; g++) begin
      for (int n = 0; n < 4; n++) begin
        free = ~search_use[g * 16 + n * 4 +: 4];
        nibble_any[n]    = |free;
        nibble_two[n]    = (free[0] & (free[1] | free[2] | free[3])) | (free[1] & (free[2] | free[3]))
                         | (free[2] & free[3]);
        nibble_low[n]    = free[0] ? 2'd0 : (free[1] ? 2'd1 : (free[2] ? 2'd2 : 2'd3));
        nibble_second[n] = (free[0] & free[1]) ? 2'd1 : (((free[0] | free[1]) & free[2]) ? 2'd2 : 2'd3);
      end
      first_seen   = 1'b0;
      next_seen    = 1'b0;
      first_nibble = 2'd0;
      next_nibble  = 2'd0;
      for (int n = 3; n >= 0; n--) begin
        if (nibble_any[n]) begin
          next_seen    = first_seen;
          next_nibble  = first_nibble;
          first_seen   = 1'b1;
          first_nibble = 2'(n);
        end
      end
      search_any[g] = first_seen;
      search_low[g] = {first_nibble, nibble_low[first_nibble]};
      if (nibble_two[first_nibble]) begin
        search_two[g]    = 1'b1;
        search_second[g] = {first_nibble, nibble_second[first_nibble]};
      end else begin
        search_two[g]    = next_seen;
        search_second[g] = {next_nibble, nibble_low[next_nibble]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_any <= '0;
      group_two <= '0;
    end else begin
      group_any <= search_any;
      group_two <= search_two;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 32; g++) begin
      group_low[g]    <= search_low[g];
      group_second[g] <= search_second[g];
    end
  end

  // OFFER QUEUE
  // The group of the last pick still offers that label as its first one,
  // unless a free in the cycle before became the group's first label. That
  // case is found one cycle ahead, so that the search starts from flops only.
  logic [8:0]  offer_label [4];
  logic [2:0]  offer_count;
  logic [2:0]  offer_level;
  logic        offer_take;
  logic        offer_push;
  logic [15:0] freed_word;        // group of the label being freed, with the pick
  logic [15:0] freed_below;
  logic        freed_lowest;      // no free label below it in its group
  logic [31:0] freed_group;
  logic        reserved;          // pick is still its group's first label
  logic [31:0] candidate_groups;
  logic [3:0]  candidate_low [32];
  logic [7:0]  block_any;
  logic [7:0]  block_hot;
  logic [1:0]  half_any;
  logic [31:0] inner_hot;         // lowest group within its block
  logic [31:0] group_hot;
  logic [5:0]  block_low [8];     // lowest candidate of each block
  logic [7:0]  half_low  [2];
  logic [8:0]  pick_next;

  always_comb begin
    freed_word = in_use[free_label[8:4] * 16 +: 16];
    for (int k = 0; k < 16; k++) begin
      freed_word[k]  = freed_word[k] | (pick_group[free_label[8:4]] & (pick_label[3:0] == 4'(k)));
      freed_below[k] = 4'(k) < free_label[3:0];
    end
    freed_lowest = &(freed_word | ~freed_below);
    for (int g = 0; g < 32; g++) begin
      freed_group[g] = free_label[8:4] == 5'(g);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 1'b0;
    end else begin
      reserved <= ~(free_valid & freed_lowest & (|(group_hot & freed_group)));
    end
  end

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      candidate_groups[g] = (pick_group[g] & reserved) ? group_two[g] : group_any[g];
      candidate_low[g]    = (pick_group[g] & reserved) ? group_second[g] : group_low[g];
    end
    // Lowest group, lowest block of four within its half, lowest half. The
    // label is selected along the same levels, so that only the last two
    // levels span the whole table.
    for (int b = 0; b < 8; b++) begin
      block_any[b] = |candidate_groups[b * 4 +: 4];
      block_low[b] = 6'd0;
      for (int g = 0; g < 4; g++) begin
        inner_hot[b * 4 + g] = candidate_groups[b * 4 + g] & ~|(candidate_groups[b * 4 +: 4] & ((4'd1 << g) - 4'd1));
        block_low[b]         = block_low[b] | ({6{inner_hot[b * 4 + g]}} & {2'(g), candidate_low[b * 4 + g]});
      end
    end
    for (int h = 0; h < 2; h++) begin
      half_any[h] = |block_any[h * 4 +: 4];
      half_low[h] = 8'd0;
      for (int b = 0; b < 4; b++) begin
        block_hot[h * 4 + b] = block_any[h * 4 + b] & ~|(block_any[h * 4 +: 4] & ((4'd1 << b) - 4'd1));
        half_low[h]          = half_low[h] | ({8{block_hot[h * 4 + b]}} & {2'(b), block_low[h * 4 + b]});
      end
    end
    for (int g = 0; g < 32; g++) begin
      group_hot[g] = inner_hot[g] & block_hot[g / 4] & ((g < 16) ? half_any[0] : ~half_any[0]);
    end
    pick_next = half_any[0] ? {1'b0, half_low[0]} : {half_any[1], half_low[1]};
  end

  assign offer_push  = (|half_any) & (offer_count != 3'd4);
  assign offer_take  = alloc_take & alloc_ready;
  assign offer_level = offer_count - {2'd0, offer_take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid  <= 1'b0;
      pick_group  <= '0;
      offer_count <= 3'd0;
      alloc_ready <= 1'b0;
    end else begin
      pick_valid  <= offer_push;
      pick_group  <= (offer_count != 3'd4) ? group_hot : 32'd0;
      offer_count <= offer_level + {2'd0, offer_push};
      alloc_ready <= (offer_level != 3'd0) | offer_push;
    end
  end

  always_ff @(posedge clk) begin
    pick_label <= pick_next;
    for (int k = 0; k < 16; k++) begin
      pick_low[k] <= pick_next[3:0] == 4'(k);
    end
    // The first empty entry always loads the pick, so that the load does not
    // wait for the search result. It is counted only when a label was found.
    for (int e = 0; e < 4; e++) begin
      if (offer_level == 3'(e)) begin
        offer_label[e] <= pick_next;
      end else if (offer_take & (e < 3)) begin
        offer_label[e] <= offer_label[(e + 1) % 4];
      end
    end
  end

  assign alloc_label = offer_label[0];

endmodule
