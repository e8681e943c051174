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
  output logic        op_check,
  output logic [12:0] op_start,
  output logic [12:0] op_end,
  output logic [28:0] op_amp,
  output logic [8:0]  op_index,
  output logic        op_list,
  output logic [8:0]  op_label,
  output logic        op_rewrite,
  output logic        op_add,
  output logic [11:0] proc_sweep,
  output logic [11:0] proc_azimuth,
  output logic [11:0] close_sweep,

  // RESULTS FROM THE FEATURE STORE
  input  logic        link_valid,
  input  logic [8:0]  link_loser,
  input  logic [8:0]  link_winner,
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

  localparam logic [2:0] OpSwitchLoad  = 3'd1;
  localparam logic [2:0] OpSwitchEmpty = 3'd2;
  localparam logic [2:0] OpMerge       = 3'd3;
  localparam logic [2:0] OpAdd         = 3'd4;
  localparam logic [2:0] OpClose       = 3'd5;
  localparam logic [2:0] OpFlush       = 3'd6;

  typedef enum logic [2:0] {
    StRun,
    StFind,
    StFlush,
    StDrain,
    StWaitBatch
  } state_t;

  state_t state;

  // LABEL VECTORS
  logic [511:0] in_use;
  logic [511:0] fresh;            // allocated, features not written yet
  logic [511:0] merged;           // not a root

  logic [9:0]  in_use_count;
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
    .update_b    (mq_update_b)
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
  logic [1:0]  read_pending;
  logic [8:0]  read_index_delay [2];

  logic [8:0]  run_index [3];
  logic [12:0] run_start [3];
  logic [12:0] run_stop  [3];
  logic [28:0] run_amp   [3];
  logic [8:0]  run_label [3];
  logic [8:0]  run_orig  [3];
  logic [1:0]  run_count;
  logic        run_pop;
  logic        run_update;
  logic [8:0]  run_update_label;

  assign list_count  = proc_parity ? list_count1 : list_count0;
  assign list_closed = proc_parity ? list_closed1 : list_closed0;

  assign eng_rd_req   = (state == StRun) & (read_pointer < list_count)
                      & ({1'b0, run_count} + {1'b0, read_pending[0]} + {1'b0, read_pending[1]} < 3'd3);
  assign eng_rd_list  = proc_parity;
  assign eng_rd_index = read_pointer[8:0];

  logic       book;
  logic [1:0] fill_level;

  assign fill_level = run_count - {1'b0, run_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 10'd0;
      read_pending <= 2'b00;
      run_count    <= 2'd0;
    end else begin
      read_pending <= {read_pending[0], eng_rd_req & eng_rd_grant};
      if (book) begin
        read_pointer <= 10'd0;
      end else if (eng_rd_req & eng_rd_grant) begin
        read_pointer <= read_pointer + 10'd1;
      end
      run_count <= fill_level + {1'b0, read_pending[1]};
    end
  end

  always_ff @(posedge clk) begin
    read_index_delay[0] <= read_pointer[8:0];
    read_index_delay[1] <= read_index_delay[0];
    for (int e = 0; e < 3; e++) begin
      if (read_pending[1] & (fill_level == 2'(e))) begin
        run_index[e] <= read_index_delay[1];
        run_start[e] <= eng_rd_data[12:0];
        run_stop[e]  <= eng_rd_data[25:13];
        run_amp[e]   <= eng_rd_data[54:26];
        run_label[e] <= eng_rd_data[63:55];
        run_orig[e]  <= eng_rd_data[63:55];
      end else if (run_pop & (e < 2)) begin
        run_index[e] <= run_index[(e + 1) % 3];
        run_start[e] <= run_start[(e + 1) % 3];
        run_stop[e]  <= run_stop[(e + 1) % 3];
        run_amp[e]   <= run_amp[(e + 1) % 3];
        run_label[e] <= run_label[(e + 1) % 3];
        run_orig[e]  <= run_orig[(e + 1) % 3];
      end else if (run_update & (e == 0)) begin
        run_label[e] <= run_update_label;
      end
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

  assign merge_candidate = (state == StRun) & mq_valid & (mq_parity == proc_parity);
  assign look_second     = mq_b;

  assign merge_root   = ~merged[mq_a];
  assign find_root    = ~merged[find_parent];
  assign run_root     = ~merged[run_label[0]];
  assign merge_aging  = aging_match(mq_a);
  assign run_aging    = aging_match(run_label[0]);

  assign first_root   = merge_candidate ? merge_root : ((state == StFind) ? find_root : run_root);
  assign first_fresh  = fresh[run_label[0]];
  assign second_root  = ~merged[look_second];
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
  end

  always_comb begin
    issue       = 1'b0;
    issue_code  = OpMerge;
    issue_root  = mq_b;
    issue_check = 1'b0;
    issue_add   = 1'b0;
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
    end else if ((state == StRun) & (run_count != 2'd0)) begin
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
  assign op_check = issue_check;
  assign op_start = run_start[0];
  assign op_end   = run_stop[0];
  assign op_amp   = run_amp[0];
  assign op_index = run_index[0];
  assign op_list  = proc_parity;
  assign op_label = run_orig[0];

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
                                       | (issue_code == OpFlush))};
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
  assign current_link = link_valid & (win_epoch[4] == comp_epoch);
  assign old_link     = link_valid & (win_epoch[4] != comp_epoch);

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
    end else begin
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

  assign mq_update   = find_done & (find_kind != 2'd2);
  assign mq_update_a = (find_kind == 2'd0) ? find_parent : mq_a;
  assign mq_update_b = (find_kind == 2'd1) ? find_parent : mq_b;
  assign run_update       = find_done & (find_kind == 2'd2);
  assign run_update_label = find_parent;

  // PARENT MACRO
  // Spare bits of a root hold its last active sweep (mod 128), those of a
  // merged label the sweep of the processing that merged it (mod 8).
  logic       scan_read;

  always_comb begin
    parent_select  = 1'b0;
    parent_write   = 1'b0;
    parent_address = find_current;
    parent_data    = {proc_sweep[2:0], 4'd0, link_winner};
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
                      & (add_count == list_count) & (run_count == 2'd0) & (read_pending == 2'b00)
                      & ~(mq_valid & (mq_parity == proc_parity));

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
  // more processing instead of being released.
  logic [9:0] safe_count;

  assign safe_count = rewrite_pending ? {1'b0, rewrite_oldest} : done_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      race <= 1'b0;
    end else if (book) begin
      race <= 1'b0;
    end else if (walk_read & (walk_read_list == proc_parity) & ({1'b0, walk_read_index} >= safe_count)) begin
      race <= 1'b1;
    end
  end

  // VECTOR UPDATES
  // A label taken by the walker enters the vectors one cycle later.
  logic         alloc_valid;
  logic [8:0]   alloc_register;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= alloc_take;
    end
  end

  always_ff @(posedge clk) begin
    alloc_register <= alloc_label;
  end

  logic         release_valid;
  logic [8:0]   release_label;
  logic [511:0] alloc_hot;
  logic [511:0] wb_hot;
  logic [511:0] loser_hot;
  logic [511:0] release_hot;

  assign release_valid = close_valid | scan_release;
  assign release_label = close_valid ? close_root : scan_label;
  assign alloc_hot     = alloc_valid ? (512'd1 << alloc_register) : 512'd0;
  assign wb_hot        = wb_valid ? (512'd1 << wb_addr) : 512'd0;
  assign loser_hot     = link_valid ? (512'd1 << link_loser) : 512'd0;
  assign release_hot   = release_valid ? (512'd1 << release_label) : 512'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_use <= '0;
      fresh  <= '0;
      merged <= '0;
    end else begin
      in_use <= (in_use | alloc_hot) & ~release_hot;
      fresh  <= (fresh | alloc_hot) & ~wb_hot;
      merged <= (merged | loser_hot) & ~release_hot;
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
      in_use_count <= in_use_count + {9'd0, alloc_valid} - {9'd0, release_valid};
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
    logic used;
    logic is_fresh;
    logic is_merged;
    used      = in_use[scan_label];
    is_fresh  = fresh[scan_label];
    is_merged = merged[scan_label];
    scan_closing = (scan_count != 2'd0) & used & ~is_fresh & ~is_merged & ~scan_linked[0]
                 & (scan_word == proc_sweep[6:0] - 7'd2);
    scan_old     = (scan_count != 2'd0) & used & is_merged & ~scan_keep & ~scan_linked[0]
                 & (scan_word[6:4] != proc_sweep[2:0]) & (scan_word[6:4] != proc_sweep[2:0] - 3'd1);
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
        scan_keep    <= race;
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

  always_ff @(posedge clk) begin
    scan_delay[0] <= scan_pointer[8:0];
    scan_delay[1] <= scan_delay[0];
    for (int e = 0; e < 3; e++) begin
      if (scan_pending[1] & (scan_level == 2'(e))) begin
        scan_labels[e] <= scan_delay[1];
        scan_words[e]  <= parent_read_data[15:9];
      end else if (scan_pop & (e < 2)) begin
        scan_labels[e] <= scan_labels[(e + 1) % 3];
        scan_words[e]  <= scan_words[(e + 1) % 3];
      end
    end
  end

  assign batch_idle = ~scan_active & ~close_candidate_valid & ~close_in_window;

  // FREE LABEL SEARCH
  // Stage one finds the three lowest free labels of each group of sixteen,
  // counting the label being entered in this cycle. Stage two picks three
  // free labels from the groups and registers the offer.
  logic [31:0]  group_any;
  logic [31:0]  group_two;
  logic [31:0]  group_three;
  logic [3:0]   group_low    [32];
  logic [3:0]   group_second [32];
  logic [3:0]   group_third  [32];
  logic [31:0]  scan_any;
  logic [31:0]  scan_two;
  logic [31:0]  scan_three;
  logic [3:0]   scan_low     [32];
  logic [3:0]   scan_second  [32];
  logic [3:0]   scan_third   [32];
  logic [511:0] search_use;

  assign search_use = in_use | alloc_hot;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      scan_any[g]    = 1'b0;
      scan_two[g]    = 1'b0;
      scan_three[g]  = 1'b0;
      scan_low[g]    = 4'd0;
      scan_second[g] = 4'd0;
      scan_third[g]  = 4'd0;
      for (int i = 0; i < 16; i++) begin
        if (~search_use[g * 16 + i] & scan_two[g] & ~scan_three[g]) begin
          scan_three[g] = 1'b1;
          scan_third[g] = 4'(i);
        end
        if (~search_use[g * 16 + i] & scan_any[g] & ~scan_two[g]) begin
          scan_two[g]    = 1'b1;
          scan_second[g] = 4'(i);
        end
        if (~search_use[g * 16 + i] & ~scan_any[g]) begin
          scan_any[g] = 1'b1;
          scan_low[g] = 4'(i);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_any   <= '0;
      group_two   <= '0;
      group_three <= '0;
    end else begin
      group_any   <= scan_any;
      group_two   <= scan_two;
      group_three <= scan_three;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 32; g++) begin
      group_low[g]    <= scan_low[g];
      group_second[g] <= scan_second[g];
      group_third[g]  <= scan_third[g];
    end
  end

  // OFFERED LABEL
  // The offer is registered, so a take in this cycle and the one before are
  // both skipped, and a label released in the cycle before, which stage one
  // has not seen yet, is offered as the last choice.
  logic [31:0] first_hot;
  logic [31:0] next_hot;
  logic [31:0] third_hot;
  logic [31:0] after_first;
  logic [31:0] after_next;
  logic        freed_valid;
  logic [8:0]  freed_label;
  logic [8:0]  candidate [4];
  logic [3:0]  usable;
  logic        offer_ready;
  logic [8:0]  offer_label;

  assign first_hot   = group_any & (~group_any + 32'd1);
  assign after_first = group_any & ~first_hot;
  assign next_hot    = after_first & (~after_first + 32'd1);
  assign after_next  = after_first & ~next_hot;
  assign third_hot   = after_next & (~after_next + 32'd1);

  function automatic logic [8:0] pick(input logic [31:0] hot, input logic [1:0] rank);
    logic [8:0] label;
    logic [3:0] low;
    label = 9'd0;
    for (int g = 0; g < 32; g++) begin
      low   = (rank == 2'd0) ? group_low[g] : ((rank == 2'd1) ? group_second[g] : group_third[g]);
      label = label | ({9{hot[g]}} & {5'(g), low});
    end
    return label;
  endfunction

  always_comb begin
    logic first_two;
    logic first_three;
    logic next_two;
    first_two    = |(first_hot & group_two);
    first_three  = |(first_hot & group_three);
    next_two     = |(next_hot & group_two);
    candidate[0] = pick(first_hot, 2'd0);
    candidate[3] = freed_label;
    usable[0]    = |first_hot;
    usable[3]    = freed_valid;
    if (first_three) begin
      candidate[1] = pick(first_hot, 2'd1);
      candidate[2] = pick(first_hot, 2'd2);
      usable[1]    = 1'b1;
      usable[2]    = 1'b1;
    end else if (first_two) begin
      candidate[1] = pick(first_hot, 2'd1);
      candidate[2] = pick(next_hot, 2'd0);
      usable[1]    = 1'b1;
      usable[2]    = |next_hot;
    end else if (next_two) begin
      candidate[1] = pick(next_hot, 2'd0);
      candidate[2] = pick(next_hot, 2'd1);
      usable[1]    = 1'b1;
      usable[2]    = 1'b1;
    end else begin
      candidate[1] = pick(next_hot, 2'd0);
      candidate[2] = pick(third_hot, 2'd0);
      usable[1]    = |next_hot;
      usable[2]    = |third_hot;
    end
    for (int c = 0; c < 4; c++) begin
      if ((alloc_valid & (candidate[c] == alloc_register)) | (alloc_take & (candidate[c] == alloc_label))) begin
        usable[c] = 1'b0;
      end
    end
    offer_ready = |usable;
    offer_label = usable[0] ? candidate[0] : (usable[1] ? candidate[1] : (usable[2] ? candidate[2] : candidate[3]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed_valid <= 1'b0;
      alloc_ready <= 1'b0;
    end else begin
      freed_valid <= release_valid;
      alloc_ready <= offer_ready;
    end
  end

  always_ff @(posedge clk) begin
    freed_label <= release_label;
    alloc_label <= offer_label;
  end

endmodule
