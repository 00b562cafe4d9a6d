// Release 1.2's sched_csr.sv, unchanged below this line, kept as the failing input of the reset reach check
// AHB-Lite slave for the scheduler registers. ID and STATUS answer from the hclk domain, and every other register
// lives on core_clk behind a four-phase request and acknowledge, in which the core side copies the held select,
// write flag and data, performs the access and acknowledges with its read data held. Each side of the bridge is
// reset by its own reset or by a synchronized copy of the other side's, and the level protocol needs both sides
// idle before a new request, so a reset of either domain abandons a transfer without a torn or replayed access.
module sched_csr (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // Bursts are taken as single transfers, so htrans[0], hburst and hprot are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        test_mode,
  output logic [31:0] hash_seed,
  output logic [8:0]  ctx_limit,
  output logic [5:0]  credit_limit,
  input  logic [8:0]  in_flight,
  input  logic        ev_admitted,
  input  logic        ev_issued,
  input  logic        ev_retired,
  input  logic        ev_chained,
  input  logic        ev_wb_dropped,
  input  logic        ev_set_full
);

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_HASH_SEED = 12'h010;
  localparam logic [11:0] ADDRESS_CTX_LIMIT = 12'h014;
  localparam logic [11:0] ADDRESS_CREDIT_LIMIT = 12'h018;
  localparam logic [11:0] ADDRESS_IN_FLIGHT = 12'h01C;
  localparam logic [11:0] ADDRESS_ADMITTED = 12'h100;
  localparam logic [11:0] ADDRESS_ISSUED = 12'h104;
  localparam logic [11:0] ADDRESS_RETIRED = 12'h108;
  localparam logic [11:0] ADDRESS_CHAINED = 12'h10C;
  localparam logic [11:0] ADDRESS_WB_DROPPED = 12'h110;
  localparam logic [11:0] ADDRESS_SET_FULL_CYCLES = 12'h114;

  localparam logic [31:0] ID_VALUE = 32'h4D534348;
  localparam logic [31:0] HASH_SEED_RESET = 32'h6D5A56DA;
  localparam logic [8:0] CTX_LIMIT_RESET = 9'd256;
  localparam logic [5:0] CREDIT_LIMIT_RESET = 6'd32;

  // core register selects carried by the bridge, counters at 8 to 13
  localparam logic [3:0] SELECT_HASH_SEED = 4'd0;
  localparam logic [3:0] SELECT_CTX_LIMIT = 4'd1;
  localparam logic [3:0] SELECT_CREDIT_LIMIT = 4'd2;
  localparam logic [3:0] SELECT_IN_FLIGHT = 4'd3;
  localparam logic [3:0] SELECT_ADMITTED = 4'd8;
  localparam logic [3:0] SELECT_ISSUED = 4'd9;
  localparam logic [3:0] SELECT_RETIRED = 4'd10;
  localparam logic [3:0] SELECT_CHAINED = 4'd11;
  localparam logic [3:0] SELECT_WB_DROPPED = 4'd12;
  localparam logic [3:0] SELECT_SET_FULL_CYCLES = 4'd13;

  localparam int COUNTERS = 6;

  logic        transfer;
  logic        address_valid;
  logic        address_core;
  logic [3:0]  address_select;
  logic        word_size;

  logic        core_pending;
  logic [3:0]  pending_select;
  logic        pending_write;

  logic        fabric_reset;
  logic        core_reset_fabric;
  logic        bridge_reset_fabric;
  logic        request;
  logic        request_start;
  logic        request_done;
  logic        acknowledge_fabric;
  logic        held_clk;
  logic [3:0]  held_select;
  logic        held_write;
  logic [31:0] held_data;

  logic        fabric_reset_core;
  logic        bridge_reset_core;
  logic        request_core;
  logic        access_start;
  logic        access;
  logic        acknowledge;
  logic        copy_clk;
  logic [3:0]  core_select;
  logic        core_write;
  logic [31:0] core_write_data;
  logic        read_clk;
  logic [31:0] read_value;
  logic [31:0] read_data_core;

  logic        write_hash_seed;
  logic        write_ctx_limit;
  logic        write_credit_limit;
  logic        hash_seed_clk;
  logic        ctx_limit_clk;
  logic        credit_limit_clk;

  logic [8:0]  in_flight_core;
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] event_core;
  logic [31:0] counter [COUNTERS];

  // address-phase decode
  assign transfer = hsel && htrans[1] && hready;
  assign word_size = hsize == 3'b010;

  always_comb begin
    address_valid = 1'b1;
    address_core = 1'b1;
    address_select = SELECT_HASH_SEED;
    case (haddr)
      ADDRESS_ID: address_core = 1'b0;
      ADDRESS_STATUS: address_core = 1'b0;
      ADDRESS_HASH_SEED: address_select = SELECT_HASH_SEED;
      ADDRESS_CTX_LIMIT: address_select = SELECT_CTX_LIMIT;
      ADDRESS_CREDIT_LIMIT: address_select = SELECT_CREDIT_LIMIT;
      ADDRESS_IN_FLIGHT: address_select = SELECT_IN_FLIGHT;
      ADDRESS_ADMITTED: address_select = SELECT_ADMITTED;
      ADDRESS_ISSUED: address_select = SELECT_ISSUED;
      ADDRESS_RETIRED: address_select = SELECT_RETIRED;
      ADDRESS_CHAINED: address_select = SELECT_CHAINED;
      ADDRESS_WB_DROPPED: address_select = SELECT_WB_DROPPED;
      ADDRESS_SET_FULL_CYCLES: address_select = SELECT_SET_FULL_CYCLES;
      default: begin
        address_valid = 1'b0;
        address_core = 1'b0;
      end
    endcase
  end

  // Response state. The front end is reset straight from hresetn, which is released on an hclk edge, so a
  // transfer in the first cycle after reset is taken. A pending core access waits with hreadyout low, and a
  // core reset seen while it waits turns it into an ERROR.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      core_pending <= 1'b0;
      hrdata <= '0;
    end else if (core_pending) begin
      if (core_reset_fabric) begin
        hresp <= 1'b1;
        core_pending <= 1'b0;
      end else if (request_done) begin
        hreadyout <= 1'b1;
        core_pending <= 1'b0;
        if (!pending_write)
          hrdata <= read_data_core;
      end
    end else if (!hreadyout) begin
      hreadyout <= 1'b1;
    end else if (transfer) begin
      if (!address_valid || !word_size || (address_core && core_reset_fabric)) begin
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else if (address_core) begin
        hreadyout <= 1'b0;
        hresp <= 1'b0;
        core_pending <= 1'b1;
      end else begin
        hresp <= 1'b0;
        if (!hwrite)
          hrdata <= (haddr == ADDRESS_ID) ? ID_VALUE : {31'b0, !core_reset_fabric};
      end
    end else begin
      hresp <= 1'b0;
    end
  end

  // address phase of a core access
  always_ff @(posedge hclk) begin
    if (hreadyout && transfer && address_core) begin
      pending_select <= address_select;
      pending_write <= hwrite;
    end
  end

  // Reset copies between the domains. Their synchronizers have no reset, so that each copy follows the other
  // domain's reset from the first cycle after our own reset ends.
  always_ff @(posedge hclk) begin
    fabric_reset <= !hresetn;
  end

  sched_sync u_core_reset_sync (
    .clk(hclk),
    .reset(1'b0),
    .d(core_reset),
    .q(core_reset_fabric)
  );

  assign bridge_reset_fabric = !hresetn || core_reset_fabric;

  // bridge request side
  assign request_start = core_pending && !request && !acknowledge_fabric && !bridge_reset_fabric;
  assign request_done = request && acknowledge_fabric;

  always_ff @(posedge hclk) begin
    if (bridge_reset_fabric)
      request <= 1'b0;
    else if (request_start)
      request <= 1'b1;
    else if (request_done)
      request <= 1'b0;
  end

  sched_sync u_acknowledge_sync (
    .clk(hclk),
    .reset(bridge_reset_fabric),
    .d(acknowledge),
    .q(acknowledge_fabric)
  );

  // Held fields have no reset and the gate stays shut in reset, because the core may still be copying them
  // when a fabric reset arrives.
  sched_clock_gate u_held_gate (
    .clk(hclk),
    .enable(request_start),
    .reset(1'b0),
    .test_mode(test_mode),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_select <= pending_select;
    held_write <= pending_write;
    held_data <= hwdata;
  end

  // core side

  sched_sync u_fabric_reset_sync (
    .clk(core_clk),
    .reset(1'b0),
    .d(fabric_reset),
    .q(fabric_reset_core)
  );

  assign bridge_reset_core = core_reset || fabric_reset_core;

  sched_sync u_request_sync (
    .clk(core_clk),
    .reset(bridge_reset_core),
    .d(request),
    .q(request_core)
  );

  // bridge acknowledge side
  assign access_start = request_core && !access && !acknowledge && !bridge_reset_core;

  always_ff @(posedge core_clk) begin
    if (bridge_reset_core) begin
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access <= access_start;
      if (access)
        acknowledge <= 1'b1;
      else if (!request_core)
        acknowledge <= 1'b0;
    end
  end

  // copy of the held fields
  sched_clock_gate u_copy_gate (
    .clk(core_clk),
    .enable(access_start),
    .reset(1'b0),
    .test_mode(test_mode),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    core_select <= held_select;
    core_write <= held_write;
    core_write_data <= held_data;
  end

  // read data, held for the fabric side
  always_comb begin
    case (core_select)
      SELECT_HASH_SEED: read_value = hash_seed;
      SELECT_CTX_LIMIT: read_value = {23'b0, ctx_limit};
      SELECT_CREDIT_LIMIT: read_value = {26'b0, credit_limit};
      SELECT_IN_FLIGHT: read_value = {23'b0, in_flight_core};
      SELECT_ADMITTED: read_value = counter[0];
      SELECT_ISSUED: read_value = counter[1];
      SELECT_RETIRED: read_value = counter[2];
      SELECT_CHAINED: read_value = counter[3];
      SELECT_WB_DROPPED: read_value = counter[4];
      SELECT_SET_FULL_CYCLES: read_value = counter[5];
      default: read_value = '0;
    endcase
  end

  sched_clock_gate u_read_gate (
    .clk(core_clk),
    .enable(access),
    .reset(1'b0),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_core <= read_value;
  end

  // configuration registers
  assign write_hash_seed = access && core_write && core_select == SELECT_HASH_SEED;
  assign write_ctx_limit = access && core_write && core_select == SELECT_CTX_LIMIT;
  assign write_credit_limit = access && core_write && core_select == SELECT_CREDIT_LIMIT;

  sched_clock_gate u_hash_seed_gate (
    .clk(core_clk),
    .enable(write_hash_seed),
    .reset(core_reset),
    .test_mode(test_mode),
    .gated_clk(hash_seed_clk)
  );

  always_ff @(posedge hash_seed_clk) begin
    if (core_reset)
      hash_seed <= HASH_SEED_RESET;
    else
      hash_seed <= core_write_data;
  end

  sched_clock_gate u_ctx_limit_gate (
    .clk(core_clk),
    .enable(write_ctx_limit),
    .reset(core_reset),
    .test_mode(test_mode),
    .gated_clk(ctx_limit_clk)
  );

  always_ff @(posedge ctx_limit_clk) begin
    if (core_reset)
      ctx_limit <= CTX_LIMIT_RESET;
    else
      ctx_limit <= core_write_data[8:0];
  end

  sched_clock_gate u_credit_limit_gate (
    .clk(core_clk),
    .enable(write_credit_limit),
    .reset(core_reset),
    .test_mode(test_mode),
    .gated_clk(credit_limit_clk)
  );

  always_ff @(posedge credit_limit_clk) begin
    if (core_reset)
      credit_limit <= CREDIT_LIMIT_RESET;
    else
      credit_limit <= core_write_data[5:0];
  end

  // event and occupancy inputs, registered on entry
  assign events = {ev_set_full, ev_wb_dropped, ev_chained, ev_retired, ev_issued, ev_admitted};

  always_ff @(posedge core_clk) begin
    if (core_reset)
      event_core <= '0;
    else
      event_core <= events;
  end

  always_ff @(posedge core_clk) begin
    in_flight_core <= in_flight;
  end

  // Counters. A clear wins over an event in the same cycle, so that event is lost.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic clear;
    logic gated_clk;
    logic [31:0] count;

    assign clear = access && core_write && core_select == SELECT_ADMITTED + 4'(index);

    sched_clock_gate u_gate (
      .clk(core_clk),
      .enable(event_core[index] || clear),
      .reset(core_reset),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (core_reset || clear)
        count <= '0;
      else
        count <= count + 32'd1;
    end

    assign counter[index] = count;
  end

  // assertions
  // They count only after an hclk edge with hresetn low and while hresetn is high, because any flop may start at a
  // random value.
  always @(posedge hclk) begin
    static logic reset_seen = 1'b0;

    if (!hresetn)
      reset_seen <= 1'b1;
    if (reset_seen && hresetn && fabric_reset)
      assert (hreadyout && !hresp)
        else $error("hreadyout low or ERROR after a fabric reset edge");
    if (reset_seen && hresetn && request)
      assert (core_pending)
        else $error("bridge request with no core access waiting");
    if (reset_seen && hresetn && core_pending)
      assert (!hreadyout)
        else $error("core access waiting with hreadyout high");
    if (reset_seen && hresetn && !hreadyout && !core_pending)
      assert (hresp)
        else $error("wait state outside a core access");
  end

endmodule
