// Admission: input buffer, queue hash, context allocation, index-table lookup and the admission decision
// A descriptor waits in a two-slot input buffer written straight from the pins. The front slot reads its set from the
// four way SRAMs, and in the next cycle the decision stage matches the tag against the entries and the live bits and
// picks one outcome: no-op, new chain head, append behind the tail, or stall. The apply stage performs the decision
// from registers one cycle later, so its table write and the write before it are forwarded into the decision.
module sched_admit
  import sched_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,

  input  logic                    desc_valid,
  output logic                    desc_ready,
  input  logic [127:0]            desc_data,

  input  logic [31:0]             hash_seed,
  input  logic [8:0]              ctx_limit,
  output logic [8:0]              in_flight,

  output logic                    table_read_enable,
  output logic [5:0]              table_read_set,
  input  table_entry_t [WAYS-1:0] table_read_entry,
  output table_entry_t            table_write_entry,

  output logic [5:0]              state_lookup_set,
  input  logic [WAYS-1:0]         state_lookup_live,
  input  logic [WAYS-1:0]         state_lookup_tail_issued,
  input  logic                    chain_ending,
  input  logic [7:0]              chain_ending_context,
  input  logic                    chain_end_valid,
  input  logic [7:0]              chain_end_context,

  input  logic                    selected_valid,
  input  logic [7:0]              selected_context,
  input  logic                    marking_valid,
  input  logic [7:0]              marking_context,
  input  logic                    select_reserve,
  input  logic                    wake_valid,
  input  logic [6:0]              free_slots,

  output logic                    admit_valid,
  output logic                    admit_noop,
  output logic [7:0]              admit_context,
  output logic [3:0]              admit_queue,
  output logic [63:0]             admit_header,
  output logic                    assign_valid,
  output logic [5:0]              assign_set,
  output logic [1:0]              assign_way,
  output ready_entry_t            assign_entry,
  output logic [63:0]             assign_operand,
  output logic                    head_valid,
  output logic                    append_valid,
  output logic [7:0]              append_tail,

  input  logic                    release_valid,
  input  logic [7:0]              release_context,

  output logic                    ev_admitted,
  output logic                    ev_chained,
  output logic                    ev_set_full
);

  // Input buffer
  // The pins write a slot in every cycle in which desc_ready is high, and the slot keeps desc_valid beside the data.
  // No logic sits between a descriptor pin and its flop. Slots written with desc_valid low are dropped at the front.
  logic              buffer_ready;
  logic [1:0]        buffer_count;
  logic              buffer_write_slot;
  logic              buffer_read_slot;
  logic [1:0]        slot_valid;
  logic [1:0][127:0] slot_data;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic         slot_clk;
    logic         stored_valid;
    logic [127:0] stored_data;

    sched_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (buffer_ready && buffer_write_slot == 1'(i)),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_valid <= desc_valid;
      stored_data <= desc_data;
    end

    assign slot_valid[i] = stored_valid;
    assign slot_data[i] = stored_data;
  end

  assign desc_ready = buffer_ready;

  // front slot
  logic         front_occupied;
  logic         front_valid;
  logic [127:0] front_data;
  logic [5:0]   front_set;
  logic         front_pop;
  logic         decide_load;

  assign front_occupied = buffer_count != 2'd0;
  assign front_valid = front_occupied && slot_valid[buffer_read_slot];
  assign front_data = slot_data[buffer_read_slot];
  assign front_set = index_set(front_data[DESC_INDEX_LSB+11:DESC_INDEX_LSB]);
  assign front_pop = front_occupied && (!slot_valid[buffer_read_slot] || decide_load);

  logic [1:0] buffer_count_next;

  assign buffer_count_next = buffer_count + 2'(buffer_ready) - 2'(front_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_ready <= 1'b0;
      buffer_count <= 2'd0;
      buffer_write_slot <= 1'b0;
      buffer_read_slot <= 1'b0;
    end else begin
      buffer_ready <= buffer_count_next != 2'd2;
      buffer_count <= buffer_count_next;
      buffer_write_slot <= buffer_write_slot ^ buffer_ready;
      buffer_read_slot <= buffer_read_slot ^ front_pop;
    end
  end

  // Toeplitz queue hash
  // The key is the seed followed by its three upper bits again. Each set flow bit XORs a four-bit window of the key.
  logic [34:0] hash_key;
  logic [31:0] front_flow;
  logic [3:0]  front_queue;

  assign hash_key = {hash_seed, hash_seed[31:29]};
  assign front_flow = front_data[DESC_FLOW_MSB:DESC_FLOW_LSB];

  always_comb begin
    front_queue = 4'd0;
    for (int i = 0; i < 32; i++) begin
      if (front_flow[31 - i]) begin
        front_queue = front_queue ^ hash_key[34 - i -: 4];
      end
    end
  end

  // Decision stage register
  logic         apply_valid;
  logic         decide_valid;
  logic         decide_stall;
  logic         decide_hold;
  logic         decide_advance;
  logic [127:0] decide_data;
  logic [3:0]   decide_queue;
  logic [5:0]   decide_set;
  logic         decide_clk;

  assign decide_hold = decide_valid && decide_stall;
  assign decide_advance = decide_valid && !decide_stall;
  assign decide_load = front_valid && !decide_hold;

  sched_clock_gate u_decide_gate (
    .clk       (clk),
    .enable    (decide_load),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_data <= front_data;
    decide_queue <= front_queue;
    decide_set <= front_set;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= decide_load || decide_hold;
    end
  end

  // descriptor fields in the decision stage
  logic [7:0]  decide_tag;
  logic [3:0]  decide_opcode;
  logic        decide_noop;

  assign decide_tag = decide_data[DESC_INDEX_MSB:DESC_INDEX_MSB-7];
  assign decide_opcode = decide_data[DESC_OPCODE_MSB:DESC_OPCODE_LSB];
  assign decide_noop = decide_opcode == 4'd0;

  // Table read
  // A held descriptor reads its own set again, so the SRAM data in the decision stage always belongs to it.
  assign table_read_enable = front_occupied || decide_valid;
  assign table_read_set = decide_hold ? decide_set : front_set;
  assign state_lookup_set = decide_set;

  // Context pool
  // Free contexts are taken lowest first into a two-entry pool ahead of the decision. The pool refills while it holds
  // fewer than two, which keeps the 256-bit pick and the free-vector update off the stall path. The pick is one-hot
  // in two levels of 16, and only the pool register gets it encoded.
  logic [255:0]      free_context;
  logic [15:0]       group_free;
  logic [15:0]       group_first;
  logic [15:0][15:0] member_first;
  logic [255:0]      pick_one_hot;
  logic [3:0]        pick_group;
  logic [3:0]        pick_member;
  logic [7:0]        pick_context;
  logic              pick_any;
  logic              pool_take;
  logic [1:0]        pool_count;
  logic [1:0][7:0]   pool_context;
  logic              pool_read_slot;
  logic              pool_write_slot;

  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    logic [15:0] lower;
    for (int i = 0; i < 16; i++) begin
      lower[i] = |(bits & ((16'd1 << i) - 16'd1));
    end
    return bits & ~lower;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] position;
    position = 4'd0;
    for (int i = 0; i < 16; i++) begin
      position = position | ({4{one_hot[i]}} & 4'(i));
    end
    return position;
  endfunction

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] = |free_context[g * 16 +: 16];
      member_first[g] = lowest_one(free_context[g * 16 +: 16]);
    end
  end

  assign group_first = lowest_one(group_free);
  assign pick_any = |group_free;

  always_comb begin
    pick_member = 4'd0;
    for (int g = 0; g < 16; g++) begin
      pick_one_hot[g * 16 +: 16] = {16{group_first[g]}} & member_first[g];
      pick_member = pick_member | ({4{group_first[g]}} & encode(member_first[g]));
    end
  end

  assign pick_group = encode(group_first);
  assign pick_context = {pick_group, pick_member};
  assign pool_take = pick_any && pool_count != 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_context <= '1;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (release_valid && release_context == 8'(i)) begin
          free_context[i] <= 1'b1;
        end else if (pool_take && pick_one_hot[i]) begin
          free_context[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pool_count <= 2'd0;
      pool_read_slot <= 1'b0;
      pool_write_slot <= 1'b0;
    end else begin
      pool_count <= pool_count + 2'(pool_take) - 2'(decide_advance);
      pool_read_slot <= pool_read_slot ^ decide_advance;
      pool_write_slot <= pool_write_slot ^ pool_take;
    end
  end

  always_ff @(posedge clk) begin
    if (pool_take) begin
      pool_context[pool_write_slot] <= pick_context;
    end
  end

  // Contexts in use
  // The count follows the apply stage, so the stall never reaches its adder. The limit check adds the context that
  // the apply stage holds.
  logic context_stall;

  assign context_stall = pool_count == 2'd0 || in_flight + 9'(apply_valid) >= ctx_limit;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 9'd0;
    end else begin
      in_flight <= in_flight + 9'(apply_valid) - 9'(release_valid);
    end
  end

  // Forwarding
  // The apply stage writes in the lookup cycle and the write before it landed at the read edge, so neither is in the
  // SRAM data. Which way each of them hits is decided a cycle ahead and kept one-hot in flops, which leaves only the
  // data multiplexers in the lookup cycle.
  logic [5:0]              apply_set;
  logic [1:0]              apply_way;
  logic [1:0]              decide_way;
  logic                    current_set_next;
  logic                    last_set_next;
  logic [WAYS-1:0]         way_pending;
  logic [WAYS-1:0]         way_last;
  logic                    pending_same_tag;
  table_entry_t            last_entry;
  table_entry_t [WAYS-1:0] way_stored;
  table_entry_t [WAYS-1:0] way_entry;

  assign current_set_next = decide_advance && !decide_noop && decide_set == front_set;
  assign last_set_next = assign_valid && (decide_hold ? apply_set == decide_set : apply_set == front_set);

  always_ff @(posedge clk) begin
    if (reset) begin
      way_pending <= '0;
      way_last <= '0;
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        way_pending[w] <= current_set_next && decide_way == 2'(w);
        way_last[w] <= last_set_next && apply_way == 2'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    last_entry <= table_write_entry;
    pending_same_tag <= decide_tag == front_data[DESC_INDEX_MSB:DESC_INDEX_MSB-7];
  end

  // The way being written by the apply stage needs no tail compare, because its new tail has neither issued nor
  // ended, and its tag match was found a cycle ahead. That keeps the apply-stage registers off the stall path.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_stored[w] = way_last[w] ? last_entry : table_read_entry[w];
      way_entry[w] = way_pending[w] ? table_write_entry : way_stored[w];
    end
  end

  // Way match
  // A way being written by the apply stage is live with its new tail, which has not issued yet. A tail selected in
  // the last two cycles counts as issued before its entry bit is set. A tail whose chain ended in the last cycle is
  // still live here, because its live bit clears at this edge.
  logic [WAYS-1:0] way_live;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_tail_issued;
  logic [WAYS-1:0] way_ending;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_live[w] = way_pending[w] || state_lookup_live[w];
      way_hit[w] = way_pending[w] ? pending_same_tag : state_lookup_live[w] && way_stored[w].tag == decide_tag;
      way_tail_issued[w] = !way_pending[w]
                           && (state_lookup_tail_issued[w]
                               || (selected_valid && way_stored[w].tail == selected_context)
                               || (marking_valid && way_stored[w].tail == marking_context));
      way_ending[w] = !way_pending[w] && chain_end_valid && way_stored[w].tail == chain_end_context;
    end
  end

  logic       any_hit;
  logic [1:0] hit_way;
  logic [1:0] free_way;
  logic       set_full;

  assign any_hit = |way_hit;
  assign hit_way = {way_hit[3] || way_hit[2], way_hit[3] || way_hit[1]};
  assign free_way = !way_live[0] ? 2'd0 : !way_live[1] ? 2'd1 : !way_live[2] ? 2'd2 : 2'd3;
  assign set_full = !any_hit && &way_live;
  assign decide_way = any_hit ? hit_way : free_way;

  // Outcome
  // When the tail ended its chain in the last cycle, the index counts as free and the descriptor becomes a chain head
  // on the same way. Its live-bit set lands a cycle after the clear.
  logic tail_ends;
  logic append_issued;
  logic decide_head;
  logic decide_append;
  logic needs_room;

  assign tail_ends = |(way_hit & way_ending);
  assign append_issued = |(way_hit & way_tail_issued);
  assign decide_head = !any_hit || tail_ends;
  assign decide_append = any_hit && !tail_ends;
  assign needs_room = !any_hit || append_issued;

  // Ready-queue space
  // Slots already promised and not yet visible in free_slots are the apply stage's head or reservation and the
  // reservation of the context selected last cycle. We count any select of the last cycle as reserving, which keeps
  // the has-successor lookup off the stall path and holds a descriptor for at most one extra cycle.
  logic [6:0] reserved;
  logic       apply_claim;
  logic [6:0] slots_unclaimed;
  logic       room_available;

  assign slots_unclaimed = free_slots - reserved;
  assign room_available = slots_unclaimed > 7'(apply_claim) + 7'(selected_valid);

  assign decide_stall = context_stall
                        || (!decide_noop && (set_full || (needs_room && !room_available)));

  // Apply stage register
  // The data flops load in every cycle. Only the valid bit follows the stall.
  logic         apply_noop;
  logic         apply_head;
  logic         apply_append;
  logic         apply_converted;
  logic         apply_reserve;
  logic [7:0]   apply_tag;
  logic [7:0]   apply_tail;
  logic [15:0]  apply_count;
  logic [7:0]   apply_context;
  logic [3:0]   apply_queue;
  logic [127:0] apply_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_valid <= 1'b0;
      assign_valid <= 1'b0;
    end else begin
      apply_valid <= decide_advance;
      assign_valid <= decide_advance && !decide_noop;
    end
  end

  always_ff @(posedge clk) begin
    apply_noop <= decide_noop;
    apply_head <= !decide_noop && decide_head;
    apply_append <= !decide_noop && decide_append;
    apply_reserve <= !decide_noop && decide_append && append_issued;
    apply_converted <= chain_ending && way_entry[hit_way].tail == chain_ending_context;
    apply_set <= decide_set;
    apply_way <= decide_way;
    apply_tag <= decide_tag;
    apply_tail <= way_entry[hit_way].tail;
    apply_count <= way_entry[hit_way].count;
    apply_context <= pool_context[pool_read_slot];
    apply_queue <= decide_queue;
    apply_data <= decide_data;
  end

  assign apply_claim = apply_valid && (apply_head || apply_reserve);

  // Apply
  // An append decided in the cycle in which its tail ended the chain becomes a chain head here. It keeps the slot
  // that its reservation had claimed, and its live-bit set wins over the clear at this edge. The pending count
  // restarts on every chain head, because the head takes the entry afresh.
  logic apply_as_head;
  logic apply_chained;

  assign apply_as_head = apply_head || (apply_append && apply_converted);
  assign apply_chained = apply_append && !apply_converted;

  assign admit_valid = apply_valid;
  assign admit_noop = apply_noop;
  assign admit_context = apply_context;
  assign admit_queue = apply_queue;
  assign admit_header = apply_data[127:64];

  assign assign_set = apply_set;
  assign assign_way = apply_way;
  assign assign_operand = apply_data[63:0];
  assign assign_entry.ctx = apply_context;
  assign assign_entry.flags = apply_data[DESC_FLAGS_MSB:DESC_FLAGS_LSB];
  assign assign_entry.opcode = apply_data[DESC_OPCODE_MSB:DESC_OPCODE_LSB];
  assign assign_entry.index = apply_data[DESC_INDEX_MSB:DESC_INDEX_LSB];

  assign table_write_entry.count = apply_as_head ? 16'd1 : apply_count + 16'd1;
  assign table_write_entry.tail = apply_context;
  assign table_write_entry.tag = apply_tag;

  assign head_valid = apply_valid && apply_as_head;
  assign append_valid = apply_valid && apply_chained;
  assign append_tail = apply_tail;

  // Reservations
  // One slot is kept for every issued context with a successor. The select reserves one cycle after it, from the
  // has-successor bit that includes an append applied in that cycle. An append behind a tail that was selected
  // earlier reserves from the apply stage. The wake-up of the successor releases the slot as it is inserted.
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 7'd0;
    end else begin
      reserved <= reserved + 7'(append_valid && apply_reserve) + 7'(select_reserve) - 7'(wake_valid);
    end
  end

  // events
  assign ev_admitted = apply_valid;
  assign ev_chained = append_valid;
  assign ev_set_full = decide_valid && !decide_noop && set_full;

  // checks
  // A check counts only once a reset has been seen at a clock edge, because any flop may start at a random value.
  always @(posedge clk) begin
    static logic reset_seen = 1'b0;

    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (!reset && reset_seen) begin
      assert (!wake_valid || reserved != 7'd0)
        else $error("admission: wake-up without a reservation");
      assert (free_slots >= reserved + 7'(apply_claim) + 7'(select_reserve))
        else $error("admission: ready-queue slots fewer than the slots kept");
      assert (!wake_valid || free_slots > 7'(head_valid))
        else $error("admission: wake-up finds no free ready-queue slot");
      assert (!decide_valid || decide_noop || (way_hit & (way_hit - 4'd1)) == 4'd0)
        else $error("admission: index live in two ways of one set");
      assert (!(decide_valid && !decide_noop && tail_ends) || append_issued)
        else $error("admission: chain ended by a tail that was never issued");
      assert (!(apply_valid && apply_append && apply_converted) || apply_reserve)
        else $error("admission: append converted to a head without a claimed slot");
      assert (!decide_advance || pool_count != 2'd0)
        else $error("admission: context taken from an empty pool");
      assert (!release_valid || !free_context[release_context])
        else $error("admission: release of a free context");
      assert (in_flight + 9'(apply_valid) <= 9'd256)
        else $error("admission: more than 256 contexts in use");
    end
  end

endmodule
