// Per-context and per-entry scheduling state in flops
// Each context keeps its issued bit, its has-successor bit and the (set, way) of the table entry it joined. Each
// entry keeps a live bit, set while its chain has a descriptor in flight, and a tail-issued bit, set once the entry's
// current tail has been selected. A completion never reads the table. In its write-back cycle we decide between a
// wake-up and a chain end and look up the recorded entry, and one cycle later we clear the issued bit and, at a chain
// end, the live bit of that entry.
module sched_context_state
  import sched_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            test_mode,

  input  logic [5:0]      lookup_set,
  output logic [WAYS-1:0] lookup_live,
  output logic [WAYS-1:0] lookup_tail_issued,

  input  logic            assign_valid,
  input  logic [7:0]      assign_context,
  input  logic [5:0]      assign_set,
  input  logic [1:0]      assign_way,
  input  logic            append_valid,
  input  logic [7:0]      append_tail,

  input  logic            selected_valid,
  input  logic [7:0]      selected_context,
  input  logic [5:0]      selected_set,
  output logic            select_reserve,
  output logic            marking_valid,
  output logic [7:0]      marking_context,

  input  logic            issued_valid,
  input  logic [7:0]      issued_context,

  input  logic            complete_valid,
  input  logic [7:0]      complete_context,
  output logic            complete_accept,
  output logic            complete_wake,
  output logic            complete_forward,
  output logic            chain_ending,
  output logic            chain_end_valid,
  output logic [7:0]      chain_end_context
);

  function automatic logic [255:0] decode(input logic [7:0] value);
    return 256'(1) << value;
  endfunction

  // per-context state
  logic [255:0]      issued;
  logic [255:0]      has_successor;
  logic [255:0][5:0] entry_set;
  logic [255:0][1:0] entry_way;

  // per-entry state, entry {set, way}
  logic [SETS*WAYS-1:0] live;
  logic [SETS*WAYS-1:0] tail_issued;

  assign lookup_live = live[{lookup_set, 2'd0} +: WAYS];
  assign lookup_tail_issued = tail_issued[{lookup_set, 2'd0} +: WAYS];

  // Completion, write-back cycle
  // An append applied in this cycle is not in the has-successor flop yet, so we compare it here and the write-back
  // unit takes the link word from the append instead of the link memory. The issued bit of the context accepted in
  // the last cycle is cleared only at this edge, so a repeated write-back is caught by the compare.
  logic [255:0] complete_select;
  logic         completing_append;
  logic         successor_found;
  logic         accepted_last;
  logic [7:0]   accepted_context;
  logic         repeated;

  assign complete_select = decode(complete_context);
  assign completing_append = append_valid && append_tail == complete_context;
  assign repeated = accepted_last && accepted_context == complete_context;
  assign complete_accept = complete_valid && |(issued & complete_select) && !repeated;
  assign complete_forward = completing_append;
  assign successor_found = |(has_successor & complete_select) || completing_append;
  assign complete_wake = complete_accept && successor_found;
  assign chain_ending = complete_accept && !successor_found;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_last <= 1'b0;
      chain_end_valid <= 1'b0;
    end else begin
      accepted_last <= complete_accept;
      chain_end_valid <= chain_ending;
    end
  end

  // recorded entry
  logic [5:0] complete_set;
  logic [1:0] complete_way;

  always_comb begin
    complete_set = 6'd0;
    complete_way = 2'd0;
    for (int i = 0; i < 256; i++) begin
      complete_set = complete_set | ({6{complete_select[i]}} & entry_set[i]);
      complete_way = complete_way | ({2{complete_select[i]}} & entry_way[i]);
    end
  end

  // Completion, next cycle
  logic [255:0] accepted_select;
  logic [5:0]   chain_end_set;
  logic [1:0]   chain_end_way;

  always_ff @(posedge clk) begin
    accepted_context <= complete_context;
    chain_end_set <= complete_set;
    chain_end_way <= complete_way;
  end

  assign chain_end_context = accepted_context;
  assign accepted_select = decode(accepted_context);

  // Selection, one cycle after the select
  // The select reserves a ready-queue slot when the selected context has a successor, counting an append applied in
  // this cycle. Without one the context is still the tail, and its entry is marked as having an issued tail in the
  // next cycle. An append applied in that cycle gives the entry a new tail and wins over the mark.
  logic [255:0] selected_select;
  logic         selected_successor;
  logic [1:0]   selected_way;
  logic [5:0]   marking_set;
  logic [1:0]   marking_way;

  assign selected_select = decode(selected_context);
  assign selected_successor = |(has_successor & selected_select)
                              || (append_valid && append_tail == selected_context);
  assign select_reserve = selected_valid && selected_successor;

  always_comb begin
    selected_way = 2'd0;
    for (int i = 0; i < 256; i++) begin
      selected_way = selected_way | ({2{selected_select[i]}} & entry_way[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      marking_valid <= 1'b0;
    end else begin
      marking_valid <= selected_valid && !selected_successor;
    end
  end

  always_ff @(posedge clk) begin
    marking_context <= selected_context;
    marking_set <= selected_set;
    marking_way <= selected_way;
  end

  // Context bits
  // Both bits clear when the context's write-back is accepted, so a context is admitted again with both low.
  logic [255:0] issued_select;
  logic [255:0] assign_select;
  logic [255:0] append_select;
  logic [255:0] accepted_clear;

  assign issued_select = decode(issued_context) & {256{issued_valid}};
  assign assign_select = decode(assign_context) & {256{assign_valid}};
  assign append_select = decode(append_tail) & {256{append_valid}};
  assign accepted_clear = accepted_select & {256{accepted_last}};

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= '0;
      has_successor <= '0;
    end else begin
      issued <= issued_select | (issued & ~accepted_clear);
      has_successor <= append_select | (has_successor & ~accepted_clear);
    end
  end

  // context entries, written once per admission
  for (genvar i = 0; i < 256; i++) begin : g_context
    logic       entry_clk;
    logic [5:0] stored_set;
    logic [1:0] stored_way;

    sched_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (assign_select[i]),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_set <= assign_set;
      stored_way <= assign_way;
    end

    assign entry_set[i] = stored_set;
    assign entry_way[i] = stored_way;
  end

  // Entry bits
  // An admission's set of a live bit wins over a chain end on the same entry, and a new tail clears the tail-issued
  // bit over a mark from the select.
  logic [255:0] entry_assign;
  logic [255:0] entry_end;
  logic [255:0] entry_mark;

  assign entry_assign = decode({assign_set, assign_way}) & {256{assign_valid}};
  assign entry_end = decode({chain_end_set, chain_end_way}) & {256{chain_end_valid}};
  assign entry_mark = decode({marking_set, marking_way}) & {256{marking_valid}};

  always_ff @(posedge clk) begin
    if (reset) begin
      live <= '0;
      tail_issued <= '0;
    end else begin
      live <= entry_assign | (live & ~entry_end);
      tail_issued <= ~entry_assign & (tail_issued | entry_mark);
    end
  end

  // checks
  // A check counts only once a reset has been seen at a clock edge, because any flop may start at a random value.
  always @(posedge clk) begin
    static logic reset_seen = 1'b0;

    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (!reset && reset_seen) begin
      assert (!append_valid || live[{assign_set, assign_way}])
        else $error("context state: append to an entry whose chain has ended");
      assert (!append_valid || !has_successor[append_tail])
        else $error("context state: append behind a context that has a successor");
      assert (!chain_end_valid || live[{chain_end_set, chain_end_way}])
        else $error("context state: chain end on an entry that is not live");
      assert (!assign_valid || !issued[assign_context])
        else $error("context state: admission to an issued context");
      assert (!assign_valid || !has_successor[assign_context])
        else $error("context state: admission to a context that has a successor");
      assert (!issued_valid || !issued[issued_context])
        else $error("context state: context issued twice");
    end
  end

endmodule
