Mindanao-SCHED interface
========================

Mindanao-SCHED sits between the match stage and the stateful ALU array of one
match-action pipeline. It takes one descriptor per cycle, issues every
register operation to the ALU array only after every older operation on the
same register index has written its result back, and retires each descriptor
with its result on one of 16 reorder queues in arrival order. This document
gives everything that can be seen at the ports and in the registers. The
testbench and the reference model are written from it.

Clocks and conventions
----------------------

``core_clk`` runs the scheduler at 820 MHz (1.2195 ns). ``hclk`` runs the
AHB-Lite slave at 250 MHz and is asynchronous to ``core_clk``. Every
transfer is sampled on the rising edge of its clock. All data ports are
registered at the boundary. A cycle is a ``core_clk`` cycle unless it says
otherwise.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, asserted at any time, released
       synchronously to ``hclk``
   * - ``desc_valid``
     - in
     - 1
     - core
     - descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - core
     - descriptor accepted when ``desc_valid`` and ``desc_ready`` are high
   * - ``desc_data``
     - in
     - 128
     - core
     - descriptor
   * - ``issue_valid``
     - out
     - 1
     - core
     - one issue word, a single-cycle pulse per word
   * - ``issue_data``
     - out
     - 96
     - core
     - issue word
   * - ``issue_credit``
     - in
     - 1
     - core
     - one credit returned per cycle in which it is high
   * - ``wb_valid``
     - in
     - 1
     - core
     - write-back valid, no ready
   * - ``wb_tag``
     - in
     - 8
     - core
     - context of the write-back
   * - ``wb_result``
     - in
     - 64
     - core
     - result
   * - ``retire_valid``
     - out
     - 1
     - core
     - retire word valid
   * - ``retire_ready``
     - in
     - 1
     - core
     - retire word taken when ``retire_valid`` and ``retire_ready`` are high
   * - ``retire_data``
     - out
     - 160
     - core
     - retire word
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 9
     -
     - scan chains 0 to 7 on ``core_clk``, chain 8 on ``hclk``

``scan_en`` and ``test_mode`` are low in functional operation. With
``test_mode`` high the reset synchronizers are bypassed and every clock gate
is open, so registers that hold their value by a closed gate load every
cycle. The function is then defined for scan test only.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [127:96]
     - flow id
     - input of the queue hash, returned at retire
   * - [95:82]
     - register index
     - the stateful register that the operation uses
   * - [81:78]
     - opcode
     - 0 means no register operation, any other value is passed to the ALU
   * - [77:72]
     - ALU flags
     - passed to the ALU
   * - [71:64]
     - metadata
     - returned at retire
   * - [63:0]
     - operand
     - passed to the ALU

The register index and ALU flags of a descriptor with opcode 0 are not used
for scheduling, and such a descriptor never reaches the issue port.

Issue word and credits
----------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [95:88]
     - context tag
   * - [87:82]
     - ALU flags
   * - [81:78]
     - opcode (never 0)
   * - [77:64]
     - register index
   * - [63:0]
     - operand

The ALU array holds a credit for each issue word that it can buffer.
``issue_valid`` is high for exactly one cycle per issue word, and at most one
word leaves per cycle. The scheduler counts the words outstanding. It issues
only while the outstanding count is below ``CREDIT_LIMIT``, and each cycle
with ``issue_credit`` high lowers the count by one. A credit that arrives
with nothing outstanding is ignored. The count is zero after a core reset.
Lowering ``CREDIT_LIMIT`` below the outstanding count stops issue until
enough credits return.

Write-back
----------

A write-back (``wb_valid`` high for one cycle) carries the context tag of an
issued word and its 64-bit result. Results may return in any order and at
most one per cycle. A write-back whose tag names a context that is not
waiting for its result (free, waiting on its chain, in the ready queue, or
already written back) is dropped and counted in ``WB_DROPPED``. A write-back
and a credit for the same word may arrive in any order.

Retire word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [159:96]
     - result (zero when the opcode is 0)
   * - [95:64]
     - flow id (descriptor [127:96])
   * - [63:50]
     - register index (descriptor [95:82])
   * - [49:46]
     - opcode (descriptor [81:78])
   * - [45:40]
     - ALU flags (descriptor [77:72])
   * - [39:32]
     - metadata (descriptor [71:64])
   * - [31:13]
     - sequence number of the descriptor in its queue, modulo 2\ :sup:`19`
   * - [12:9]
     - reorder queue
   * - [8:1]
     - context that the descriptor held
   * - [0]
     - no-op: the opcode is 0

``retire_valid`` stays high and ``retire_data`` stays stable until the word
is taken. The sequence numbers of each queue start at 0 after a core reset
and rise by one with every descriptor that the queue admits.

Operation
---------

Admission
~~~~~~~~~

Descriptors are admitted one at a time in the order in which they are
accepted. Each takes a context (0 to 255), which it keeps until it retires.
The context numbers given out are free for the implementation to choose, but
no context is held by two descriptors at once.

The reorder queue is a Toeplitz hash of the flow id. The 35-bit key is the
32-bit ``HASH_SEED`` followed by its three upper bits again,
``key[34:0] = {seed[31:0], seed[31:29]}``. For every bit ``flow[31-i]`` that
is 1 (``i`` from 0 to 31), the four key bits ``key[34-i:31-i]`` are XORed
into the queue number. For example, with seed 0x80000000 a flow id of
0x80000000 gives queue 8, and a flow id of 0x10000000 gives queue 0.

A descriptor with opcode 0 is complete at admission and only waits for its
turn to retire. A descriptor with any other opcode looks up its register
index. If no older descriptor on that index is still in flight (admitted and
not yet written back), the index is free and the descriptor enters the ready
queue as a chain head. Otherwise it joins the index's wait list behind the
youngest descriptor on that index.

Index table and sets
~~~~~~~~~~~~~~~~~~~~

In-flight indices are tracked in four ways of 64 sets. The set of an index
is ``index[5:0] XOR index[11:6]``. A new index needs a free way in its set.
When all four ways of its set hold other in-flight indices, the descriptor
waits at admission, and every descriptor behind it waits too, until one of
those indices has no descriptor in flight. So a fifth in-flight index in one
set stalls the input. A stride of 64 over the index spreads over all 64 sets
(0x0000, 0x0040, 0x0080 fall in sets 0, 1, 2), while for example 0x0000,
0x1000, 0x2000, 0x3000 and 0x0041 all fall in set 0.

Issue order
~~~~~~~~~~~

The ready queue holds up to ``READY_DEPTH`` contexts (32 in this revision)
that may issue. Each cycle with a credit available one of them issues, by
these rules:

1. Woken contexts (successors released by a write-back) go first, oldest
   wake-up first.
2. Chain heads go in admission order.
3. Fairness: when a chain head has waited while eight woken contexts in a
   row were issued ahead of it, the oldest chain head issues next.

Without shared indices, one descriptor is accepted and one issues per cycle
in steady state, given credits. On one index the next descriptor issues at
most seven cycles after the write-back of the previous one arrives at the
pins (five in this revision), while credits last and no older woken context
waits. Each woken context and each rule-3 chain head issued ahead of it
adds one cycle.

Only the ready-queue space limits admission beyond contexts and sets: one
slot is kept free for each issued descriptor that has a successor, so that
every wake-up finds a slot. A new chain head, or an append behind an issued
tail that had no successor, waits at admission while the free slots equal
the slots kept.

Ordering outcomes
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two descriptors on one index, back to back
     - The second issues only after the first's write-back, whatever the
       sets and ways of the descriptors between them
   * - Two new indices in one set, back to back
     - They take different ways
   * - Admission behind a tail whose write-back arrives in the same cycle
     - The descriptor is a chain head and issues without waiting for
       another write-back
   * - Descriptors on different indices
     - Issue order follows the rules above and is otherwise free
   * - Retires from different queues
     - Round-robin over queues whose oldest descriptor is complete. Let
       T be the later of two cycles: the one in which a queue's oldest
       descriptor completes (its admission when its opcode is 0, else the
       cycle of its write-back at the pins) and the one in which the
       queue's previous descriptor is taken. From cycle T + 17 until the
       descriptor is taken, at most 18 retire words of other queues are
       taken: one round of the other 15 queues and up to three words
       already on their way
   * - Admission into an empty queue and the retirement of its last
       descriptor in one cycle
     - Both take place

Stalls
~~~~~~

``desc_ready`` goes low when the input buffer is full. Admission stops
(and the buffer fills) while any of these holds:

- no context is free, or ``IN_FLIGHT`` is at or above ``CTX_LIMIT``
- the descriptor needs a new way in a full set
- the descriptor needs a ready-queue slot and the free slots equal the slots
  kept
- a core reset is asserted or the scheduler is leaving reset

A retire that is not taken holds its queue and, once contexts run out, the
input.

Registers
---------

The registers are 32 bits wide and accessed with word transfers only. Bits
not listed read as 0 and ignore writes. ``ID`` and ``STATUS`` are in the
``hclk`` domain and answer at any time, with no wait state. The others are in the core domain
and are reached through a request and acknowledge bridge, which adds wait
states.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4D534348
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0 in a core reset
     - bit 0: the core is out of reset and its registers can be reached.
       Bit 0 follows ``core_rst_n`` at most two ``core_clk`` and three
       ``hclk`` cycles late in both directions, and a fabric reset alone
       leaves it unchanged
   * - 0x010
     - ``HASH_SEED``
     - RW
     - 0x6D5A56DA
     - Toeplitz key seed
   * - 0x014
     - ``CTX_LIMIT``
     - RW
     - 256
     - bits [8:0]: most contexts in use at once; 0 stops admission
   * - 0x018
     - ``CREDIT_LIMIT``
     - RW
     - 32
     - bits [5:0]: most issue words outstanding; 0 stops issue
   * - 0x01C
     - ``IN_FLIGHT``
     - RO
     - 0
     - bits [8:0]: contexts held by admitted descriptors that have not
       retired
   * - 0x100
     - ``ADMITTED``
     - RW0
     - 0
     - descriptors admitted
   * - 0x104
     - ``ISSUED``
     - RW0
     - 0
     - issue words sent
   * - 0x108
     - ``RETIRED``
     - RW0
     - 0
     - retire words taken
   * - 0x10C
     - ``CHAINED``
     - RW0
     - 0
     - descriptors appended to a wait list
   * - 0x110
     - ``WB_DROPPED``
     - RW0
     - 0
     - write-backs dropped
   * - 0x114
     - ``SET_FULL_CYCLES``
     - RW0
     - 0
     - cycles in which admission waited for a way

Counters are 32 bits and wrap. RW0 means that a write of any value clears
the counter. An event in the core cycle in which the clear is performed is
lost. A new ``HASH_SEED`` applies to descriptors admitted from four cycles
after the write completes, so the seed should change only while the input
is idle. A new ``CTX_LIMIT`` or ``CREDIT_LIMIT`` applies from the same
point.

Responses
~~~~~~~~~

A transfer is started by ``hsel``, ``htrans[1]`` and ``hready`` high in the
address phase. ``hburst`` and ``hprot`` are not used, so bursts are taken as
single transfers. These get the two-cycle ERROR response:

- an address that is not in the table above
- ``hsize`` other than word (``3'b010``)
- a core register while ``STATUS`` bit 0 is 0

A write to a read-only register is ignored with OKAY. ``hrdata`` is
meaningful only in the last cycle of a read data phase. With no transfer
of its own in the data phase, the slave drives ``hreadyout`` high and
``hresp`` OKAY. From the third
rising ``hclk`` edge after ``hresetn`` falls (the fourth when it falls
within the setup time of the first) until the first transfer after its
release, ``hreadyout`` is high and ``hresp`` is OKAY. Before that edge the
slave answers as out of reset.

Resets
------

Both resets are active low and may assert at any time. ``core_rst_n`` is
synchronized on both edges inside the block. The assertion of ``hresetn``
is synchronized too, and its release, which AHB-Lite makes synchronous to
``hclk``, acts at the first ``hclk`` edge after it. So every flop outside
the synchronizers sees a synchronous reset, and the handshake outputs fall
on a clock edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n`` alone
     - 40 ``core_clk`` cycles and 4 ``hclk`` cycles
     - Within three ``core_clk`` edges of assertion ``desc_ready``,
       ``issue_valid`` and ``retire_valid`` are low. Before that they may
       still be high, with any value at power-up, and a neighbour must take
       no transfer while ``core_rst_n`` is low. Every context, way,
       ready-queue entry, reorder queue, counter and the credit count are
       cleared, and the core registers return to their reset values.
       Accesses to core registers get ERROR until the core is out of reset.
       A core-register transfer in progress when ``core_rst_n`` falls ends
       with OKAY or ERROR, and a write in it does not survive the reset.
       Write-backs and credits are ignored while the reset is asserted.
   * - ``hresetn`` alone
     - 4 ``hclk`` cycles
     - The AHB-Lite slave returns to idle and a bridge transfer in progress
       is abandoned. A write that had not reached the core is not performed.
       The core keeps running, with its registers unchanged.
   * - both
     - the longer of the two
     - both effects

The core reset's minimum length covers the two-flop synchronizer, the clock
gate latch, the retire and issue pipelines, and the longest round trip of
the stateful ALU array (32 cycles), which takes the same reset. After
``core_rst_n`` rises, ``desc_ready`` rises within 8 cycles. After
``hresetn`` rises, an AHB transfer may start in the first ``hclk`` cycle,
and ``hresetn`` must stay high for at least two ``hclk`` cycles before it
falls again, so that its synchronized copy has risen.
An access to a core register made before the bridge is ready waits for it.
