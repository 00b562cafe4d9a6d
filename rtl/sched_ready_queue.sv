// Ready queue with an age matrix and a one-cycle oldest-first select
// Contexts that may issue wait here. We keep one age order in a matrix of "goes before" bits: a woken successor is
// placed behind earlier wake-ups and ahead of every chain head, and a new chain head behind everything, so the entry
// with no valid entry ahead of it is the next to issue. After eight woken grants in a row with a chain head waiting,
// the oldest chain head is granted once. The grant is one-hot and drives an AND-OR mux, because the selected context
// addresses the operand store in the same cycle.
module sched_ready_queue
  import sched_pkg::*;
#(
  parameter int DEPTH = 48
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         head_valid,
  input  ready_entry_t head_entry,
  input  logic         wake_valid,
  input  ready_entry_t wake_entry,
  input  logic         credit_available,
  output logic         select_valid,
  output ready_entry_t select_entry,
  output logic [6:0]   free_slots
);

  localparam int FAIRNESS_GRANTS = 8;
  localparam int ENTRY_BITS = $bits(ready_entry_t);

  // entry state
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] woken;
  ready_entry_t     entry [DEPTH];

  // One bit per pair of entries a < b, set when a goes before b
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  function automatic int pair(input int a, input int b);
    return a * DEPTH - a * (a + 1) / 2 + b - a - 1;
  endfunction

  logic [PAIRS-1:0] goes_first;

  logic [3:0] woken_streak;

  // waiting classes
  // The chain-head mask has its own flops, equal to valid & ~woken, to keep an inverter and a gate out of the
  // select path.
  logic [DEPTH-1:0] waiting_head;
  logic             head_waiting;
  logic             woken_waiting;

  assign head_waiting = |waiting_head;
  assign woken_waiting = |(valid & woken);

  // oldest entry and oldest chain head
  logic [DEPTH-1:0] oldest;
  logic [DEPTH-1:0] oldest_head;

  for (genvar i = 0; i < DEPTH; i++) begin : g_age
    logic [DEPTH-1:0] ahead;

    for (genvar j = 0; j < DEPTH; j++) begin : g_pair
      if (j < i) begin : g_lower
        assign ahead[j] = goes_first[pair(j, i)];
      end else if (j > i) begin : g_upper
        assign ahead[j] = ~goes_first[pair(i, j)];
      end else begin : g_self
        assign ahead[j] = 1'b0;
      end
    end

    assign oldest[i] = valid[i] & ~|(ahead & valid);
    assign oldest_head[i] = waiting_head[i] & ~|(ahead & waiting_head);
  end

  // grant
  logic             head_turn;
  logic [DEPTH-1:0] grant;

  assign head_turn = woken_streak == 4'(FAIRNESS_GRANTS);
  assign grant = head_turn ? oldest_head : oldest;
  assign select_valid = credit_available & |valid;

  always_comb begin
    select_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      select_entry = select_entry | ({ENTRY_BITS{grant[i]}} & entry[i]);
    end
  end

  // insert slots
  // Both slots come from the entries free at the start of the cycle, which keeps the grant out of the slot choice.
  // The wake-up takes the lowest free entry and the chain head the highest, so they differ whenever two are free.
  logic [DEPTH-1:0] wake_slot;
  logic [DEPTH-1:0] head_slot;
  logic [DEPTH-1:0] insert_wake;
  logic [DEPTH-1:0] insert_head;

  always_comb begin
    logic lower_free;
    logic upper_free;
    lower_free = 1'b0;
    upper_free = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      wake_slot[i] = ~valid[i] & ~lower_free;
      lower_free = lower_free | ~valid[i];
    end
    for (int i = DEPTH - 1; i >= 0; i--) begin
      head_slot[i] = ~valid[i] & ~upper_free;
      upper_free = upper_free | ~valid[i];
    end
  end

  assign insert_wake = wake_slot & {DEPTH{wake_valid}};
  assign insert_head = head_slot & {DEPTH{head_valid}};

  // valid bits
  logic [DEPTH-1:0] taken;

  assign taken = grant & {DEPTH{select_valid}};

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      waiting_head <= '0;
    end else begin
      valid <= (valid & ~taken) | insert_wake | insert_head;
      waiting_head <= (waiting_head & ~taken) | insert_head;
    end
  end

  // entry storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    ready_entry_t stored_entry;
    logic         stored_woken;

    sched_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (insert_wake[i] | insert_head[i]),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (insert_wake[i]) begin
        stored_entry <= wake_entry;
        stored_woken <= 1'b1;
      end else if (insert_head[i]) begin
        stored_entry <= head_entry;
        stored_woken <= 1'b0;
      end
    end

    assign entry[i] = stored_entry;
    assign woken[i] = stored_woken;
  end

  // age matrix
  // Only pairs with a new entry are written, and the select masks every pair with the valid bits, so a removal
  // leaves the matrix alone and stale pairs of free entries are never seen. A new chain head goes after everything,
  // and a woken context after the woken entries and before the chain heads.
  logic matrix_clk;

  sched_clock_gate u_matrix_gate (
    .clk       (clk),
    .enable    (head_valid | wake_valid),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (matrix_clk)
  );

  for (genvar a = 0; a < DEPTH - 1; a++) begin : g_row
    logic [DEPTH-1:a+1] stored_row;

    always_ff @(posedge matrix_clk) begin
      for (int b = a + 1; b < DEPTH; b++) begin
        if (insert_head[a]) begin
          stored_row[b] <= 1'b0;
        end else if (insert_head[b]) begin
          stored_row[b] <= 1'b1;
        end else if (insert_wake[a]) begin
          stored_row[b] <= ~woken[b];
        end else if (insert_wake[b]) begin
          stored_row[b] <= woken[a];
        end
      end
    end

    assign goes_first[pair(a, a + 1) +: DEPTH - 1 - a] = stored_row;
  end

  // fairness count
  // The count only grows while a chain head waits, and a head leaves only by its own grant, so a full count always
  // finds a head to grant.
  always_ff @(posedge clk) begin
    if (reset) begin
      woken_streak <= '0;
    end else if (select_valid) begin
      if (head_turn || !woken_waiting || !head_waiting) begin
        woken_streak <= '0;
      end else begin
        woken_streak <= woken_streak + 4'd1;
      end
    end
  end

  // free slots
  always_ff @(posedge clk) begin
    if (reset) begin
      free_slots <= 7'(DEPTH);
    end else begin
      free_slots <= free_slots + 7'(select_valid) - 7'(head_valid) - 7'(wake_valid);
    end
  end

  // checks
  function automatic logic single(input logic [DEPTH-1:0] bits);
    return bits != '0 && (bits & (bits - 1'b1)) == '0;
  endfunction

  function automatic int unsigned one_count(input logic [DEPTH-1:0] bits);
    int unsigned count;
    count = 0;
    for (int i = 0; i < DEPTH; i++) begin
      count += 32'(bits[i]);
    end
    return count;
  endfunction

  // A check counts only once a reset has been seen at a clock edge, because any flop may start at a random value.
  always_ff @(posedge clk) begin
    static logic reset_seen = 1'b0;

    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (!reset && reset_seen) begin
      assert (7'(head_valid) + 7'(wake_valid) <= free_slots)
        else $error("ready queue: insert into a full queue");
      assert (!select_valid || single(grant))
        else $error("ready queue: grant is not exactly one entry");
      assert ((grant & ~valid) == '0)
        else $error("ready queue: grant of an entry that is not valid");
      assert (!(|valid) || single(oldest))
        else $error("ready queue: age order has no single oldest entry");
      assert (!head_turn || head_waiting)
        else $error("ready queue: fairness turn with no chain head");
      assert (waiting_head == (valid & ~woken))
        else $error("ready queue: chain-head mask differs from the entries");
      assert (32'(free_slots) + one_count(valid) == DEPTH)
        else $error("ready queue: free slot count differs from the valid entries");
    end
  end

endmodule
