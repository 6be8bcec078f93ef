============================
Saltmarsh-VLSU specification
============================

Saltmarsh-VLSU is the structure load/store unit of the core's SIMD extension. It executes the interleaved structure
loads and stores, the load-and-replicate forms and the single-lane forms. Each operation moves up to 64 bytes between
the L1 data cache and the SIMD register file and reorders the bytes on the way. The unit is hardened as one flat block,
``vlsu``, in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C). It has about 43,400 standard cells at
synthesis and eight SRAM macros. Each of the SoC's eight cores carries one.

Decoded operations with physical addresses come from dispatch and wait in an operation queue. A load reads one to
three 256-bit beats from the cache. A byte rotator aligns each beat and merges it into a 64-byte assembly register, a
permute network scatters the fields into result registers, and the results drain through two 128-bit register-file
write ports. A store takes the inverse path. Its registers are read through two 128-bit read ports into a gather set,
interleaved into memory order, aligned, and written to the cache as 256-bit beats with a 32-bit byte mask. Four
two-port SRAMs stage load beats, and four more hold store beats until the cache takes them. A 32-bit APB4 port on its
own clock carries configuration and error status.

The unit sustains one 32-byte beat a cycle in each direction at once, which is 25.6 GB/s each way at 800 MHz. A load's
last register write comes at most 6 cycles after its last cache beat when nothing else contends for the load path,
inside the specification's limit of 7.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 18 10 56

   * - Unit
     - Module
     - Clock
     - Contents
   * - Control
     - ``vlsu_ctrl``
     - ``clk``
     - decode, operation queue, scoreboard, issue, retire
   * - Load path
     - ``vlsu_ld_path``
     - ``clk``
     - read requests, slot ring, response register, align, permute, result sets, write ports, load beat buffer
   * - Store path
     - ``vlsu_st_path``
     - ``clk``
     - register reads, gather sets, interleave, align, store beat buffer, store address queue, drain
   * - Register block
     - ``vlsu_apb``
     - ``apb_clk``
     - APB registers and the APB ends of the configuration and error-record handshakes

The ports and registers, their timing, and the outcome wherever two requests meet on one address or resource are
specified in *Saltmarsh-VLSU interface*.


Operations
==========

Operation word
--------------

Dispatch sends each operation as one 96-bit word on ``disp_op``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - ``addr``
     - physical address of the first byte
   * - 48
     - ``store``
     - 1 for a store, 0 for a load
   * - 51:49
     - ``form``
     - 0 one-register multiple, 1 interleaved, 2 load and replicate, 3 single lane, 4 to 7 reserved
   * - 53:52
     - ``nreg_m1``
     - register count n, minus one
   * - 55:54
     - ``esize``
     - element size E = 2\ :sup:`esize` bytes (1, 2, 4 or 8)
   * - 56
     - ``q``
     - 1 for 128-bit registers, 0 for 64-bit registers
   * - 60:57
     - ``lane``
     - lane index in elements, single-lane form only
   * - 88:61
     - ``preg``
     - four 7-bit physical register numbers, register r in bits 61+7r+6 to 61+7r
   * - 95:89
     - ``tag``
     - returned with the completion

Register r, for r < n, is the physical register named by ``preg[r]``. The other ``preg`` fields are ignored, and so is
the lane field outside the single-lane form. A register holds RB bytes, 16 when ``q`` is 1 and 8 when ``q`` is 0.

Forms
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 22 22 24

   * - Form
     - Code
     - Loads
     - Stores
     - Length ``len`` in bytes
   * - One-register multiple
     - 0
     - LD1, 1 to 4 registers
     - ST1, 1 to 4 registers
     - n x RB (8 to 64)
   * - Interleaved
     - 1
     - LD2, LD3, LD4
     - ST2, ST3, ST4
     - n x RB (16 to 64)
   * - Load and replicate
     - 2
     - LD1R to LD4R
     - reserved
     - n x E (1 to 32)
   * - Single lane
     - 3
     - LD1 to LD4, one lane
     - ST1 to ST4, one lane
     - n x E (1 to 32)

Each form takes all four element sizes and both register widths, except where the reserved encodings below exclude
them. In the one-register multiple form the element size changes nothing, because the bytes move in memory order.

Reserved encodings
------------------

An operation is reserved when any of the following holds:

* the form is 4 to 7,
* it is a load-and-replicate store,
* it is interleaved with n = 1,
* it is interleaved with 64-bit elements in 64-bit registers (``esize`` 3, ``q`` 0),
* it is single lane with ``lane`` >= RB / E.

Beats
-----

The offset is ``off = addr[4:0]``. An operation covers the span of bytes ``addr`` to ``addr + len - 1`` and needs

``beats = ((off + len - 1) >> 5) + 1``

cache beats, one to three. Beat j reads or writes the 32-byte line ``addr[47:5] + j``.

.. list-table:: Examples
   :header-rows: 1
   :widths: 46 12 12 12

   * - Operation
     - ``len``
     - ``off``
     - ``beats``
   * - LD4 of four 128-bit registers, aligned
     - 64
     - 0
     - 2
   * - LD4 of four 128-bit registers
     - 64
     - 16
     - 3
   * - LD3 of three 128-bit registers
     - 48
     - 16
     - 2
   * - LD3 of three 128-bit registers
     - 48
     - 17
     - 3
   * - LD1 of one 64-bit register
     - 8
     - 28
     - 2
   * - LD4R of 8-bit elements
     - 4
     - 30
     - 2

Errors
------

Each operation completes with one of four codes.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Code
     - Meaning
     - Cause
   * - 0
     - none
     - the operation was executed
   * - 1
     - reserved encoding
     - one of the reserved encodings above
   * - 2
     - page crossing
     - not reserved, and ``addr[11:0] + len - 1 > 0xFFF``
   * - 3
     - cache error
     - a load one of whose beats returned ``dc_rresp_err``

Codes 1 and 2 are decided when dispatch hands the operation over. Such an operation takes no buffer room, sends
nothing to the cache, reads and writes no register, sets no scoreboard bit and takes no part in any overlap compare.
It completes with its code when it reaches the head of the queue. The unit cannot execute a page crossing, because it
holds one physical address for the operation and the next page need not follow it in physical memory. Because no
executed span crosses a page, ``addr[47:5] + j`` does not carry out of the page.

A load that ends with code 3 writes none of its registers, even where other beats returned good data. Its slots are
freed only after each of its own responses has arrived, as for any load. A nonzero code is also recorded in the
error registers (*Saltmarsh-VLSU interface*, section Registers).


Data layout
===========

Memory is little endian. Byte k of the span is memory byte ``addr + k``, for k < ``len``. A load assembles the span in
a 64-byte assembly register with span byte k at index k, then fills each register from it.

Loads
-----

Register r < n takes byte b from span byte ``src`` as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Form
     - ``src``
     - Bytes b written
   * - One-register multiple
     - ``r*RB + b``
     - b < RB
   * - Interleaved
     - ``((b / E)*n + r)*E + b % E``
     - b < RB
   * - Load and replicate
     - ``r*E + b % E``
     - b < RB
   * - Single lane
     - ``r*E + b - lane*E``
     - ``lane*E`` <= b < ``lane*E + E``

The byte enables follow from the last column and the register width.

* The multiple, interleaved and replicate forms write all 16 bytes (``be`` = 0xFFFF). With 64-bit registers bytes 8
  to 15 are written as zero, so a load clears the upper half.
* The single-lane form writes only the lane's E bytes, whatever the register width. The other bytes of the register
  keep their contents.
* Registers r >= n are not written.

Stores
------

A store is the inverse. Memory byte k < ``len`` comes from register r, byte b.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Form
     - r
     - b
   * - One-register multiple
     - ``k / RB``
     - ``k % RB``
   * - Interleaved
     - ``(k / E) % n``
     - ``(k / (n*E))*E + k % E``
   * - Single lane
     - ``k / E``
     - ``lane*E + k % E``

With 64-bit registers only the low 8 bytes of each register are stored.

Cache beats
-----------

Load beat j is requested for line ``addr[47:5] + j``, in beat order, one request per beat. Store beat j goes to the same
line address. Its mask bit i is set when ``off <= 32*j + i < off + len``, and its data byte i is then span byte
``32*j + i - off``. Unmasked data bytes are don't-care.

Examples
--------

LD3 of three 128-bit registers with 8-bit elements at address 0x1010 splits RGB triplets into three registers.
``len`` is 48, ``off`` is 16, and the two beats read lines 0x80 and 0x81. Register 0 byte b is memory byte
0x1010 + 3b, register 1 byte b is 0x1011 + 3b and register 2 byte b is 0x1012 + 3b. For example register 1 byte 5 is
span byte 16, the first byte of line 0x81, so it comes from beat 1.

ST2 of two 64-bit registers with 16-bit elements at address 0x203A has ``len`` 16 and ``off`` 26, so it writes two
beats, to lines 0x101 and 0x102. Memory holds the halfwords in the order register 0 element 0, register 1 element 0,
register 0 element 1 and so on. Beat 0 has mask 0xFC000000 and carries span bytes 0 to 5 in bytes 26 to 31. These are
bytes 0 and 1 of register 0, bytes 0 and 1 of register 1, then bytes 2 and 3 of register 0. Beat 1 has mask
0x000003FF and carries span bytes 6 to 15 in bytes 0 to 9.

LD2 single lane, lane 3, with 16-bit elements writes bytes 6 and 7 of each register (``be`` = 0x00C0). Register 0 takes
span bytes 0 and 1, and register 1 takes span bytes 2 and 3.


Pipeline
========

Operation queue and issue
-------------------------

Dispatch hands over at most one operation a cycle. The word is decoded at the port (length, beats and error code)
and registered with its decode in an input stage. The operation enters the operation queue of ``QUEUE_DEPTH`` entries
in the cycle after the handshake and can issue in the cycle after that, two cycles after the handshake. Loads issue in
order among loads, and stores issue in order among stores. The issue logic finds the oldest unissued operation of each
kind anywhere in the queue, so a store between two loads costs the loads no cycle. At most one load and one store issue
a cycle.

A load issues when all of the following hold:

* the load path has a free slot for each of its beats and its request sequencer can take it,
* no older unissued store in the queue overlaps it (same 4 KB page and overlapping line ranges),
* no older store in the store address queue that still has a beat not accepted by the cache overlaps it.

A load does not wait at issue for older stores' register reads. That hazard is held at the load write stage (section
Ordering). The first read request is at the port in the cycle after issue, and the following ones one a cycle.

A store issues when its wait bits are clear (section Scoreboard), the store beat buffer has a free slot for each of its
beats, the store address queue has a free entry and a gather set is free. Its first register reads are at the port in
the cycle after issue.

An operation with an error code is passed over by the issue pointer of its kind. Operations retire from the head in
program order, at most one a cycle. A load retires in the cycle its last register write is at the port, a store in the
cycle its last beat is written into the store beat buffer, and an error operation once it is at the head and the issue
pointer of its kind has passed it. The completion is at ``disp_cmp`` in the cycle after the retire.

The load path keeps only queue indexes of the loads it holds. It reads each load's fields and its count of older stores
from the queue entry through two combinational read ports. An entry stays valid until its operation retires, which is
after the load path is done with it, so the fields are stable while they are read.

Load pipeline
-------------

Cycles are counted from the cycle in which a beat is at the ``dc_rresp`` port.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Cycle
     - Stage
     - Work
   * - 0
     - response
     - the beat is captured in the response register with its id and error bit
   * - 1
     - align
     - the beat awaited next in program order is rotated right by ``off`` and merged into the assembly register. Any
       other beat is written into its slot of the load beat buffer
   * - 2
     - permute
     - on the operation's last beat, the whole assembly register is scattered into one of two result sets
   * - 3
     - write select
     - ``rf_wr0`` and ``rf_wr1`` carry registers 0 and 1 at the port, and registers 2 and 3 follow in cycle 4

There are no write-port registers. The write select drives ``rf_wrN`` from the result set through a multiplexer whose
one-hot selects are registered, so the ports still start from flops.

Responses are not stalled. The align stage takes the awaited beat straight from the response register when it is
there. A beat that goes to its slot stays in the response register until a newer response replaces it, and align can
still take it from there. A beat that arrived earlier is read from its slot one cycle ahead, so the data are at the
macro outputs in the cycle align needs them. A slot's arrived flag is set by the edge that writes it, and a slot is
read only when its flag was already set before the current cycle. A slot is therefore never read on the edge that
writes it.

Align rotates the beat so that ``rot[i] = beat[(i + off) % 32]`` and writes byte i of the rotation to assembly index k.

* Beat 0 fills k = i for i < 32 - ``off``.
* Beat 1 fills k = i + 32 for i < 32 - ``off``, and k = i for the other bytes.
* Beat 2 fills k = i + 32 for i >= 32 - ``off``.

Only indexes below ``len`` are used. The rotator, the line-crossing select and the assembly register form one loop at
the beat rate, so they must be placed together. The permute takes the whole operation because a span that starts 16
bytes into a line leaves bytes over after its last beat. Its selects are one-hot among at most 16 candidate bytes for
each output byte, decoded in the align cycle and registered. Alternate operations use alternate result sets, so the
write stage drains one set while the permute fills the other. If the set it needs is still draining, the permute waits
and align stalls. A set also holds its writes while an older store has register reads still to send (section
Ordering).

Load latency
------------

The latency is counted from the cycle in which an operation's last beat is at the port to the cycle in which its last
register write is at the port. With beats in order, the last beat is captured in cycle 0, aligned in cycle 1 and
permuted in cycle 2. Registers 0 and 1 are at the port in cycle 3 and registers 2 and 3 in cycle 4, so a load of three
or four registers takes 4 cycles and a load of one or two registers takes 3.

When the beats come out of order, the beats that align still needs after the last one arrives set the latency. The
last beat to arrive is aligned in cycle 1 at the latest. Every beat that arrived before it is in its slot by then and
is read one cycle ahead, so align takes the remaining beats one a cycle. A three-beat load therefore aligns its last
beat in cycle 3 at the latest, and its last write is at the port in cycle 6. The table lists a three-beat load of four
registers whose beats reach the port in three consecutive cycles, the last in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Order of beats
     - Beats 0, 1, 2 aligned in cycles
     - Latency in cycles
   * - 0, 1, 2
     - -1, 0, 1
     - 4
   * - 0, 2, 1
     - -1, 1, 2
     - 5
   * - 1, 0, 2
     - 0, 1, 2
     - 5
   * - 1, 2, 0
     - 1, 2, 3
     - 6
   * - 2, 0, 1
     - 0, 1, 2
     - 5
   * - 2, 1, 0
     - 1, 2, 3
     - 6

In the order 1, 0, 2, beat 2 sits in the response register in cycle 1 while align takes beat 1 from the buffer, so it
is written to its slot at the end of cycle 1. No newer response has replaced it, so align takes it from the response
register in cycle 2. If a response of another load has replaced it, beat 2 is read from its slot in cycle 2 and
aligned in cycle 3, which is still 6 cycles. The worst case is 6 cycles in every order, one cycle inside the
specification's limit.

Store pipeline
--------------

Cycles are counted from the cycle in which the store path accepts a four-register store from the issue logic.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Cycle
     - Stage
     - Work
   * - 0
     - issue
     - a gather set, store beat buffer slots and a store address queue entry are allocated
   * - 1
     - read
     - ``rf_rd0`` and ``rf_rd1`` name registers 0 and 1 at the port
   * - 2
     - read
     - registers 2 and 3
   * - 3, 4
     - gather
     - read data at the port, captured into the gather set
   * - 5 to 7
     - interleave and align
     - one 32-byte chunk a cycle is taken from the gather set in memory order, rotated and registered for the store
       beat buffer, which is written on the next edge
   * - then
     - drain
     - the beats go to ``dc_wreq`` when the ordering rules allow

The gather set is handed out at issue by a schedule counter, and alternate stores use alternate sets. There is no
memory-order register. The interleave network selects each chunk straight from the gather set. Align rotates chunk c so
that ``rot[i] = chunk[(i - off) % 32]``. Beat j takes bytes i >= ``off`` from the rotation of chunk j and bytes
i < ``off`` from the rotation of chunk j - 1, which is kept in a leftover register. The beats enter the store beat
buffer at consecutive slots in program order, and the store is done when its last beat is there. The store address
queue entry, allocated at issue, holds the line address, offset, length, beat count, first slot and program-order
counts until the cache accepts the last beat. The buffer holds data only, and each beat's mask is computed at drain
from the offset and length.

The drain takes the oldest entry of the store address queue whose beats are all in the buffer and whose older loads have
had all their read requests accepted. Each entry keeps that second condition once it has become true, because the count
it is compared with wraps after 64 loads and a store can wait longer than that on a slow cache. The drain has one output
register, which drives ``dc_wreq`` directly. The second place of the output queue is the macro's read data, which holds
its value until the next read. A beat is read from its slot in the cycle the held beat moves to the output register, so
``dc_wreq_ready`` drives the buffer's read enable and the queue pointers in the same cycle. The first beat of a one-beat
store of one or two registers can be at ``dc_wreq`` 8 cycles after the store path accepts it. Each further beat and a
second read cycle add one, so a one-beat store of four registers takes 9. Slots are freed as each beat is accepted. When
the last beat is accepted, the entry is freed and the drained pulse follows one cycle later.

Throughput
----------

Each path sustains one beat a cycle when each beat fills at most two registers, because the write ports and the read
ports each move two registers a cycle. At 800 MHz one 32-byte beat a cycle is 25.6 GB/s, and both directions run at
this rate at once. Full rate also needs the cache to accept one read request and one write beat each cycle, and a queue
deep enough to cover the cache latency (section Queue depth).

The bench's workload run measures three figures.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Figure
     - Limit
     - Measured as
   * - ``load_gbps``
     - at least 25.6
     - 32 bytes for each cycle with ``dc_rresp_valid`` high, over one window of at least 1,000 cycles in which both
       directions run, at the run's own clock period
   * - ``store_gbps``
     - at least 25.6
     - 32 bytes for each cycle with ``dc_wreq_valid`` and ``dc_wreq_ready`` high, over the same window
   * - ``load_latency_cycles``
     - at most 7
     - the largest load latency over the workload's loads that meet no contention, with beats returned both in order
       and out of order


Ordering
========

Rules
-----

The unit keeps the following rules. Together they make each load read the memory that program order gives it and each
store read the registers that program order gives it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Reason
   * - Loads issue in order among loads and send their read requests in program order, in beat order within a load.
       Stores issue in order among stores and send their write beats in store program order.
     - The slot ring and the store beat buffer are allocated and freed in order, so each needs only a head and a tail.
   * - A load's register writes go to the port only after every older store has sent all of its register reads. The
       load issues and fetches its beats before that, and its result set holds the writes.
     - A younger load can write a register that an older store has still to read. A single-lane load that merges into
       the store's source register is the usual case. Held at issue, the check cost the workload 3 cycles a load and
       full rate. At the write stage it costs nothing unless an older store is held before its reads, for example for
       buffer room.
   * - A load issues only when no older store whose lines overlap the load's lines has a beat that the cache has not
       accepted.
     - The cache serves requests in the order it accepts them, so the load then reads the store's data. Overlap is
       judged by 32-byte line within the same 4 KB page.
   * - A store's first write beat goes to the cache only after every older load has had all of its read requests
       accepted in an earlier cycle.
     - The older load then reads memory before the store changes it. Stores do not wait for older loads to complete,
       so both directions keep full rate.
   * - A store reads a source register only after every older load that writes it has written it at the port in an
       earlier cycle. It never waits for a younger load.
     - A copy loop (LD4 then ST4 of the same registers) then stores the loaded data. Waiting for a younger load could
       deadlock against the second rule.
   * - Register-file writes go out in program order among loads, and completions are reported in program order, at
       most one a cycle.
     - The core retires in order.

A consequence is that the unit never presents a read request and a write beat for the same line in one cycle. The
cache may therefore order a read and a write that it accepts in one cycle freely.

Scoreboard
----------

The scoreboard has one bit for each of the 128 physical registers.

* At the acceptance of a load without an error code, the bit of each destination register r < n is set.
* Each write event clears the bit it names. The load path emits one write event for each register write at the port,
  two a cycle at most. A load that ends with a cache error still emits its write events with the writes suppressed,
  so it clears its bits in the same cycles.
* Reserved and page-crossing loads set no bit.

Dispatch hands over no two loads in flight with one destination register, so one bit per register is enough.

Each queue entry of a store has a wait bit for each source register r < n. At the store's acceptance the bit is set
when the register's scoreboard bit is set and no write event names that register in the same cycle. Afterwards the
bit is cleared by a write event naming the register. A store issues when all its wait bits are clear. Because the wait
bits are a copy taken at acceptance, they count only loads older than the store, and a load accepted later cannot hold
the store back.

A store that reads a register written by an older load that ended in error stores the register's contents as they
were before that load, because that load wrote nothing.

Program-order counts
--------------------

The issue logic compares positions in program order with 7-bit counts that wrap at 128 and are compared as signed
differences, so two counts must never lie 64 or more apart. The queue alone keeps loads within range, and each store
address queue entry keeps its drain gate open once it has opened. A store held in the store address queue can fall
behind without bound, though, because error stores complete at once and free their entries. Dispatch therefore stops
(``disp_ready`` low) by the store rule of *Saltmarsh-VLSU interface*, section Dispatch and completion. With the
registered ready, at most 49 stores are accepted behind a held store, well inside the range.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Count
     - Meaning
   * - loads accepted
     - loads handed over, error loads included
   * - stores accepted
     - stores handed over, error stores included
   * - loads requested
     - loads, as a prefix in program order, whose read requests have all been accepted
   * - stores read
     - stores, as a prefix in program order, whose register reads have all been sent

Each load records the stores accepted before it. Its register writes may go to the port once the stores-read count
has reached that number. The load path reads the recorded number from the queue entry and compares it with the count
of the cycle before, which keeps the compare off the stall path and is safe because the count only grows.
Each store records the loads accepted before it and its own store number. Its beats may drain when the
loads-requested count has reached that number. The overlap compare takes the entries of the store address queue whose
store number is below the load's recorded count, which makes them older than the load.

An error load advances the loads-requested count as the issue pointer passes it, and only while the load path has no
request in progress. An error store advances the stores-read count likewise, only while the store path has no register
read in progress. Both counts then stay exact prefixes.


Sizes
=====

Queue depth
-----------

Queue depth sets how much cache latency is hidden, not the peak rate. With both directions at full rate and two-beat
operations, one load and one store arrive every two cycles, which is one operation a cycle. Every operation shares the
queue and retires in order, so a store behind a load holds its entry about as long as the load. The queue therefore
needs about as many entries as a load's lifetime in cycles.

The specification assumes an L1 hit latency of 4 cycles from a request's acceptance to its response, and the workload
runs at it. The usual floor of latency + 8 gives 12 entries, but that leaves out the input stage and the retire. Counted
from the handshake in cycle 0, a two-beat load of four registers lives as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Event
   * - 0
     - handshake, then the input stage
   * - 2
     - issue
   * - 3, 4
     - read requests at the port and accepted
   * - 7, 8
     - responses at the port
   * - 12
     - last register write at the port, retire
   * - 13
     - entry free

An entry is held for about 13 cycles, so depth 12 cannot sustain full rate at 4 cycles of latency. Depth 16 leaves
three entries of margin and sustains it. The workload run measures 25.60 GB/s each way at depth 16.

The block was first planned at about 48,000 cells, with the depth set within 8 to 20 to come nearest that figure.
The choice was made by synthesis among the depths that sustain full rate and fit the scan chains. The counts are
Yosys's cells of the mapped netlist with the eight macros included. The first three rows are the run record Queue
depth at first synthesis, section Second count, and the last is the frozen RTL in run full2.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - RTL
     - Depth
     - Cells
     - Flops
     - On ``clk``
   * - commit 7926bd6
     - 12
     - 40,865
     - 8,398
     - 8,276
   * - commit 7926bd6
     - 16
     - 43,126
     - 8,890
     - 8,768
   * - commit 7926bd6
     - 20
     - 46,137
     - 9,401
     - 9,279
   * - commit 92a6e39 (frozen), run full2
     - 16
     - 43,415
     - 8,890
     - 8,768

An entry costs about 660 cells and 125 flops, not the 450 cells first assumed, so no allowed depth reaches 48,000.
Depth 20 comes nearest but needs chains of 619 flops on ``clk``, over the limit of 600, and depth 12 does not
sustain full rate. ``QUEUE_DEPTH`` is therefore 16. The planned size is corrected to about 43,400 standard cells at
synthesis, which is the 43,407 of the frozen RTL in run full2 (43,415 less the macros), about 10% under the 48,000
first planned. The design is neither padded nor cut to meet the old figure. Placement and routing add port, repair,
clock and hold buffers, and the routed block of run full2 holds 48,472 cells, 2,946 of them hold buffers (the run
record Layer RC, stage margins, hold buffers and a second clean sign-off run). That count comes near 48,000 through
the buffers alone and does not stand for the planned size.

Buffers
-------

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Structure
     - Size
     - Reason
   * - operation queue
     - ``QUEUE_DEPTH``
     - section Queue depth
   * - load beat buffer
     - 64 slots of 32 bytes
     - the macro depth, and the 6-bit id of a read request
   * - store beat buffer
     - 64 beats of 32 bytes
     - the macro depth. At most 48 slots are in use, three for each store address queue entry
   * - store address queue
     - 16 entries
     - a one-beat store spends about 10 cycles from issue until the cache accepts its beat, so one-beat stores at one
       a cycle hold about 10 entries, and 6 more cover short write stalls
   * - result sets
     - 2 of 64 bytes
     - one drains while the permute fills the other
   * - gather sets
     - 2 of 64 bytes
     - one is read into while the other is interleaved

Registers
---------

The flop count is bound by the scan chains, which hold at most 9,000 flops on ``clk`` (section Scan and clock gating).
Chain 15 on ``apb_clk`` holds 122.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Netlist, depth 16
     - Flops
     - Chains on ``clk``
   * - first synthesis
     - 11,610
     - 766 flops each, over the limit
   * - after the flop cuts, commit 7926bd6
     - 8,890 (8,768 on ``clk``)
     - 15 chains of at most 585

The first synthesis missed the limit (the run record Scan chain length). The load path then dropped its copy of each
load's fields and reads them from the queue entry instead, the write-port registers were removed and the queue
stopped storing derived fields, which brought the count to 8,890. Placement run place4 (commit b33c56e) stitched 15
chains of at most 585 flops on ``clk``. That leaves 232 flops of margin on ``clk``, so any growth of the queue or the
buffers needs the chains recounted first.

RTL freeze
----------

The RTL is frozen at commit 92a6e39, the last change to ``rtl/``. It adds the dispatch stop of section Program-order
counts to the counted RTL of commit 7926bd6. A later RTL change needs a reason from a run record, a review finding or a
failing test, and is entered with that reason. The outline is fixed with the freeze, at the size below (section
Outline).

ECO 1, release 1.3
------------------

Release 1.2 is frozen, and its RTL, testbench, constraints and flow stay as they are, so that make still builds its
database. ECO 1 adds the ``STORE`` bit of ``ERR_INFO`` (*Saltmarsh-VLSU interface*, section Registers), because
error-handling software must know whether the failing access read or wrote memory without mapping the tag back to the
instruction. The RTL and testbench changes are patches in ``eco/`` that make applies to a copy, and the layout change
is a script on release 1.2's final database (*Saltmarsh-VLSU flow library*, section Functional ECO).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change
   * - ``vlsu_ctrl_retire``
     - A new register ``err_store`` is loaded every cycle with the head entry's ``store`` bit, as ``err_addr`` is loaded
       with its address. It is read only in the cycle that ``err_valid`` is high, which is the cycle after the head
       retired, so it belongs to the retired operation. It leaves through ``vlsu_ctrl`` to the top.
   * - ``vlsu_err_tx``
     - Record bit 65 is ``err_store`` for a retire error and 0 for a dropped response. When both come in one cycle the
       retire error is sent, with its own store bit.
   * - ``vlsu_hs_tx`` of the error record
     - The held data grows from 65 to 66 bits. The new flop ``data[65]`` loads with the same enable as the others and is
       never reset.
   * - ``vlsu_apb``
     - ``err_data[65]`` is taken as ``record_store`` into a new register ``err_store``, reset to 0 and loaded only with
       the rest of the record (``err_take`` with ``ERR_VALID`` clear). ``ERR_INFO`` bit 3 reads it, so the next state
       of ``prdata[3]`` changes.

The store bit is placed above the overrun bit, at the top of the record, so that every other bit keeps its position
and the held data register keeps its 65 old flops and their logic unchanged. The layout therefore gains three flops
(``err_store`` of the retire stage, ``data[65]`` of the error sender and ``err_store`` of the register block) and the
gates of their inputs, and one existing register, ``prdata[3]``, gets a new input cone. ``err_data[65]`` crosses to
``apb_clk`` as held data of the error handshake, under the scheme of section Crossings: it is stable from the request
until the synchronized acknowledge and is taken only on the synchronized request. The new paths are as short as
their neighbours: the store bit leaves the queue's head read beside the address, the record multiplexer gains one
AND gate, and the read path of bit 3 is that of bit 2 (``DROP``). The two new flops on ``clk`` join chains of at most
585 flops, and the one on ``apb_clk`` joins chain 15, so no chain comes near 600.

In run full8 the ECO found exactly these three flops and ``prdata[3]``, copied 9 gates and removed the 2 that fed
only the old ``prdata[3]``. Chain 12 took both new ``clk`` flops (587 flops) and chain 15 holds 123.

ECO 2, release 1.4
------------------

ECO 2 is made on ECO 1's final database in the same way, with its patches applied after ECO 1's. It mends the error
crossing so that an error lost while a record is held or in transfer reaches ``ERR_OVERRUN`` without waiting for a
later error (*Saltmarsh-VLSU interface*, section Registers).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change
   * - ``vlsu_err_tx``
     - The handshake is also started when the overrun flag is set, so a pending overrun goes out on its own in the
       first cycle the handshake is idle. The flag now sets only on a retire error or a dropped response that finds
       the handshake busy. The record's drop bit is the drop event itself, so a record sent for the flag alone has drop
       0 and code 0.
   * - ``vlsu_apb``
     - A record with drop 0 and code 0 is not stored and does not set ``ERR_VALID``. It sets ``ERR_OVERRUN`` through
       its overrun bit, as every record does.

No register is added or removed. The change is the next state of registers that already exist: the sender's overrun
flag and request, the load enable of the 66 held data flops, and in the register block ``err_valid``, the load enable
of the 65 stored record fields and the held bits that synthesis names ``record_*``. No chain changes and the clock tree
gains no sink. The new paths are no longer than their neighbours: the enable of the held data gains the overrun flag
beside the two events, and the register block's enable one OR of the drop bit and the code.

In run eco2a the ECO drove two nets anew, the branch of the held data's load enable that feeds 23 flops and the
register block's record enable that feeds 65, and connected 46 register inputs to copies of their new cones. It added
64 gates and three buffers, which split the held data's new enable of 65 pins, and removed 51 gates that drove nothing
after the change.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Instance
     - Macro
     - Use
   * - ``u_ldb``, banks ``u_bank0`` to ``u_bank3``
     - ``fakeregfile_64x64``
     - load beat buffer, 64 entries of 32 bytes, bank k holds bytes 8k to 8k+7
   * - ``u_sdb``, banks ``u_bank0`` to ``u_bank3``
     - ``fakeregfile_64x64``
     - store beat buffer, arranged the same way

Each macro is a two-port 64 x 64 memory of 8.36 x 28 um. Its signal pins are on M4 along its west edge, and its power
pins are M4 stripes across it. A read samples ``ren_in`` on the rising edge of ``rclk``, and the data appear after
that edge and hold until the next read. The beat buffer wrapper therefore gives read data in the cycle after
``rd_en``. Write masks are tied high, so the buffers have no mask pins to time. Each macro's read and write clocks are
gated by their enables.

The macro's Liberty has a typical view only (read access 218 ps, input setup and hold 50 ps). Its timing is derated by
10%, and each figure that rests on it is an estimate. The project's own simulation model has the pins of the macro's
LEF, because the kit's model has other ports. A read and a write of one address on the same edge return X in the model
and raise an immediate assertion error, so that a bench run fails. The design does not do this. Align reads a load slot
only after the edge that wrote it, and the drain reads a store's beats only after all of them have been written.


Clocks and resets
=================

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Clock
     - Port
     - Functional (``func``)
     - Scan shift (``shift``)
   * - ``clk``
     - ``clk``
     - 1.25 ns (800 MHz)
     - 10 ns
   * - ``apb_clk``
     - ``apb_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

In ``func``, ``scan_en`` and ``scan_mode`` are 0 by case analysis, and in ``shift`` both are 1. Both modes use 37 ps of
setup uncertainty and 8 ps of hold uncertainty, with 5% OCV on cells and nets and 10% on the macros. Setup is checked
at SS and hold also at FF. The block is hardened flat, with no hardened partition inside it, so its sign-off timing
on the routed block is already flat timing and needs no separate check across a hierarchy.

.. list-table:: Port delays
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Input and output delay
     - Left inside the block at ``clk``
   * - cache (``dc_*``)
     - 500 ps
     - about 710 ps
   * - dispatch and register file (``disp_*``, ``rf_*``)
     - 560 ps
     - about 650 ps
   * - APB (``apb_*``)
     - 5 ns
     - 5 ns at ``apb_clk``
   * - scan (``scan_*``)
     - half the period
     - half the period

Budgets count from the mean clock arrival at the registers. Each output comes from a register, with two
exceptions. ``disp_ready`` and ``apb_pready`` are gated by their reset ports, and ``rf_wrN`` passes the write select
from the result sets, an AND-OR of registered data under registered one-hot selects. The input that goes furthest is
``dc_wreq_ready``, which drives the store buffer's read enable and the drain pointers in its own cycle, within the
710 ps that its input delay leaves. The APB outputs must be registered in particular, because 5 ns in and 5 ns out
leave nothing for a path through the block.

Resets
------

Each reset port goes to a reset synchronizer in its own domain. Its two flops assert asynchronously and release on the
second rising edge of the domain's clock, and its output is the domain's synchronous reset (active high). In
``scan_mode`` the port drives the synchronous reset directly. These are the only flops with an asynchronous reset.
All other flops are reset synchronously by their domain's reset or not at all. Datapath registers and beat buffers
need no reset, and the held data of the two handshakes must not be reset. Clock gates are enabled by the reset, so
gated registers still take it.

``disp_ready`` is the control unit's ready ANDed with ``rst_n``, and ``apb_pready`` is the register block's ready ANDed
with ``apb_rst_n``. Each falls with the asynchronous assertion of its reset itself, not one edge later. The internal
ready is a register that is low while the domain's synchronous reset is asserted and rises one cycle after it is
released. The path from a reset port to its ready output therefore only ever falls, and it has no setup budget. Its
constraint is a timing exception with this reason. The control unit's ready counts the input stage with the queue, so
the input stage and the queue hold at most ``QUEUE_DEPTH`` operations together.

What each reset does at the ports, alone and together, is specified in *Saltmarsh-VLSU interface*, section Resets.

Crossings
---------

Each signal that crosses between ``clk`` and ``apb_clk`` passes a two-flop synchronizer behind a wrapper, or is the
held data of a handshake. The core domain's synchronous reset crosses through a synchronizer into the APB domain as the
``CORE_RESET`` status bit.

Configuration goes from the APB domain to the core by a four-phase handshake. The APB side has a dirty flag, which is
set by ``apb_rst_n``, by any write to ``CONFIG`` and by ``CORE_RESET`` falling (the core came out of reset without its
configuration). When the flag is set and the handshake is idle, the APB side loads its held data register with
``CONFIG``, raises its request and clears the flag. The core side captures the data on its synchronized request and
raises its acknowledge. The APB side drops the request on the synchronized acknowledge, and the core side drops the
acknowledge when it sees the request low. A configuration write while the handshake is busy only sets the flag, so the
newest value follows once the handshake is idle.

Error records go from the core to the APB domain by the same scheme. A record of 66 bits holds the store bit, an
overrun bit, the drop bit, the code, the tag, the slot and the 48-bit address (65 bits, without the store bit, up to
release 1.2). An error event that finds the core side busy is not sent. It sets an
overrun flag, which the next record carries. When the flag is set, no event comes and the handshake is idle, the core
side sends a record that carries only the overrun, with the drop bit and the code 0, which no error record has. The
register block sets ``ERR_OVERRUN`` from such a record without storing it or setting ``ERR_VALID``. When a retire
error and a dropped response come in one cycle, the retire error is sent and the drop counts as an overrun.

The held data registers of both handshakes are never reset. Each is reloaded only while its own request is low and
its synchronized acknowledge is low, which means the far side has seen the previous request drop. A reset of either
domain therefore cannot change the data while the far side captures it, and the far side receives either the whole old
value or nothing.

Minimum reset length
--------------------

Each reset must last at least 4 ``apb_clk`` periods (40 ns, 32 ``clk`` cycles) with both clocks running, alone or
together with the other. The binding case is ``rst_n`` alone, because the far side of both handshakes then runs on the
slower clock. Before the core leaves reset, the APB side must have seen the core's request and acknowledge drop and
dropped its own, so that the core's synchronizers read true values when they start sampling again.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step after ``rst_n`` falls
     - Latest time
   * - the core's request and acknowledge registers clear on the next ``clk`` edge
     - 1.25 ns
   * - the APB synchronizer shows the drop after at most three ``apb_clk`` edges (the first may resolve to the old
       value)
     - 31.25 ns
   * - the APB side drops its own request or acknowledge on the next edge
     - 41.25 ns
   * - the core's synchronizers sample again two ``clk`` edges after ``rst_n`` rises
     - length + 2.5 ns

``rst_n`` must therefore stay low for at least 38.75 ns, which is rounded up to 4 ``apb_clk`` periods. This length also
lets the APB side see ``CORE_RESET`` high on at least two edges, so it resends the configuration. For ``apb_rst_n``
alone the far side runs on ``clk`` and answers within about 15 ns, well inside 40 ns. Inside each domain one
clock edge of the synchronous reset clears all registers that are reset, the gated ones included.


Scan and clock gating
=====================

The block has full scan with 16 chains. Chains 0 to 14 are on ``clk`` and chain 15 on ``apb_clk``, with ``scan_in[k]``
and ``scan_out[k]`` for chain k. No chain is longer than 600 flops, so the ``clk`` domain can hold at most 9,000 scan
flops. At 10 ns a 600-flop chain shifts in 6 us.

The flow maps flops to ``DFFHQNx1``, swaps them for ``SDFHx1`` after the floorplan and stitches the chains after
global placement. Flops that share a clock net, which is one clock gate's output or the ungated clock, follow each
other in a chain, in bands across their branch, and the branches follow each other by the bands of their centres.
Gated branches reach their flops up to about 56 ps apart at SS, and a shift link has almost no delay, so a link
from one branch to another needs hold buffers; within a branch the leaves differ by a few picoseconds. The chains are
then cut into 15 equal lengths on ``clk``. ``SDFHx1`` has only an inverted output, so each flop inverts the chain, and the shift test
expects the data at ``scan_out`` inverted once per flop. The reset synchronizer flops have no scan twin with a reset,
so they stay off the chains and are bypassed by ``scan_mode``. No chain ends on a synchronizer's first stage, which
must feed only its second stage. In the RTL ``scan_out`` is tied to 0 and ``scan_in`` is unused, because the chains
exist only after stitching.

Clock gates are ``ICGx1`` cells behind a wrapper, one for each register group with a common enable. The groups are each
queue entry, each byte of the assembly register (64 gates), each result set, the response data register (enabled by
``dc_rresp_valid``), each gather set, the drain's output register, and the read and write clocks of each macro. The
wrapper's enable is the group's enable ORed with the domain's synchronous reset, and its test enable is ``scan_en``, so
the gated clocks run during shift.


Floorplan
=========

Outline
-------

The die is a rectangle twice as wide as it is high. The core is inset by 2.16 um (eight rows) on each side, which keeps
the cells clear of the pin access along the edges. The outline is sized at the first synthesis so that standard cells,
taps and macros fill 52% of the core. The cells are counted as they enter placement, with every flop at the area of
``SDFHx1`` (0.365 um\ :sup:`2`, against 0.292 for ``DFFHQNx1``) and with the taps.

.. list-table:: Estimate before the first synthesis
   :header-rows: 1
   :widths: 46 28 26

   * - Item
     - Count
     - Area (um\ :sup:`2`)
   * - flops at ``SDFHx1`` area
     - 9,750
     - 3,550
   * - other cells, at an assumed mean of 0.11 um\ :sup:`2`
     - 38,250
     - 4,210
   * - taps, every 25 um along each row
     - about 3,600
     - 105
   * - macros, 8.36 x 28 um
     - 8
     - 1,873
   * - total
     -
     - 9,738

The core then needs 9,738 / 0.52 = 18,730 um\ :sup:`2`. With the 2:1 die and its margin this gives a core of about
196 x 96 um inside a die of about 200 x 100 um. The 225 um\ :sup:`2` of the monitor keep-out lies inside the core and
counts as empty space in the 52%.

At RTL freeze the outline is sized from the netlist by the same rule and reads 51.91% after placement (run place4,
commit b33c56e).

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 20 40 40

   * - Area
     - Size (um)
     - Area (um\ :sup:`2`)
   * - die
     - 190.566 x 95.310
     - 18,163
   * - core
     - 186.246 x 90.990
     - 16,947

The data flow runs north to south in two columns. Loads use the west half and stores the east half, and the queue and
control sit in the centre next to the dispatch pins.

Macro rows
----------

The four load-buffer macros stand in a row against the north core edge in the west half, and the four store-buffer
macros likewise in the east half. Each macro's pin edge faces a channel of at least 12 um. The load row is placed R0
with its channels to the west of each macro, starting at the west core edge, in bank order 0 to 3. The store row is
its mirror image, placed MY with channels to the east of each macro, ending at the east core edge, bank 0 outermost.
Each row takes 4 x (8.36 + 12) = 81.4 um of its half, which leaves about 12 um on each side of the centre line for the
control logic and the north-south routes between the rows.

A channel holds the macro's port registers and hold buffers and turns its 144 used signal pins (64 read data, 64 write
data, two 6-bit addresses, two enables and two clocks) south. The registers and buffers take about
35 um\ :sup:`2` of the channel's 336 um\ :sup:`2`. The rest gives about 330 vertical M3 tracks and 250 M5 tracks
beside each macro for those signals and for the bank's 64 cache data bits from the north pins. The macro halo is 1 um.

Monitor keep-out
----------------

The core's thermal and process monitor needs a keep-out of 15 x 15 um. Its lower-left corner is at 70% of the die width
and 40% of the die height, snapped to the row and site grid, which is (133.380, 38.070) um at RTL freeze. It lies in
the store column below the store row, with about 11 um between its top and the macros' halo. It has a hard placement blockage with the
rows cut, and routing blockages on M1 to M4. Signals may cross it on M5 to M7, and the store data that runs from the
south pins to the store row passes around it or over it. Congestion around the keep-out is the first thing to watch
after global routing.

Pins
----

Pins are placed by query, on M4 on the west edge and on M5 on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 12 22 20 12 34

   * - Edge
     - Part
     - Ports
     - Pins
     - Order
   * - north
     - west half
     - ``dc_rreq_*``, ``dc_rresp_*``
     - 315
     - ``dc_rresp_data`` bits 64k to 64k+63 over load bank k, control and address bits towards the centre
   * - north
     - east half
     - ``dc_wreq_*``
     - 333
     - ``dc_wreq_data`` bits 64k to 64k+63 over store bank k, each mask bit beside its byte, control and address bits
       towards the centre
   * - south
     - west half
     - ``rf_wr0_*``, ``rf_wr1_*``
     - 304
     -
   * - south
     - centre
     - ``disp_*``
     - 109
     -
   * - south
     - east half
     - ``rf_rd0_*``, ``rf_rd1_*``
     - 272
     -
   * - west
     -
     - ``apb_*``, clocks, resets, ``scan_*``
     - 126
     -

The north edge carries 648 pins and the south edge 685, about 6 M5 tracks (0.048 um pitch) for each pin. The west edge
carries 126 pins on M4.

Routing and power grid
----------------------

Signals route on M2 to M7. M8 and M9 carry only power.

The grid has followpin rails on M1 and M2 along the rows. Vertical M5 straps at a pitch of 5.4 um (10 rows) tie the
rails together, and horizontal M6 and vertical M7 straps at a pitch of 10.8 um carry the current up to the main straps
on M8 and M9, which are 1.6 um wide at a pitch of 19.44 um and carry the block's supply pins. Each layer is joined
to the next one, so the current of a strap section spreads over many via arrays. The straps cover 4.6% of the die
on M5, 5.1% on M6 and 8.8% on M7. The macros' M4 power stripes connect to a macro grid of M5 stripes at 2.16 um,
which joins the M6 straps over the macro. Over the keep-out the rails are cut with the rows, and the straps pass over
it.

The static drop is held to 3% of the supply on each rail, which is 21 mV at the typical corner (0.70 V). Sign-off adds
1.2 mW for each macro to the macro's own Liberty power and feeds the grid at the crossings of the M8 and M9 straps.
Most of the drop arises below M8: in the M1 and M2 rails, in the via stacks from M2 to M5 and in the thin M5 straps.
The pitch of the M5 straps therefore sets the drop, as the run record Power grid shows.

Clock tree
----------

The clock enters on the west edge and runs in a buffered trunk to the centre, with a balanced tree below. The targets
are these.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Target
     - Value
     - Reason
   * - macro clock pins ahead of the register leaves
     - at least 45 ps at FF (about 80 ps at SS)
     - hold at the macro inputs, derived below
   * - port registers from the mean arrival
     - within 30 ps at every corner
     - sign-off's limit for this kit, since port budgets count from the mean
   * - slew on clock-path pins
     - at most 80 ps at SS
     - keeps clock-pin slew near 55 ps at TT, inside sign-off's 60 ps

The macros need their inputs held 50 ps after their clock, 55 ps with the 10% derate. The register that drives a macro
input switches about 34 ps after its own clock at FF (``SDFHx1`` with a light load). With 8 ps of hold uncertainty and
about 10 ps of OCV on the clock paths that the two do not share, the macro clock must lead by about 39 ps, and 45 ps
leaves some margin. The lead is built from buffer delay, which grows by about 1.8 times from FF to SS, so the branch
leads by about 80 ps at SS. That costs the macro input paths 80 ps of setup at SS, which the port registers in the
channels can afford, and gives the read data, and so the align loop, 80 ps more. The channels keep room for hold
buffers all the same.

Slew in this kit's clock buffers grows about 1.45 times from TT to SS, so a tree at 60 ps at TT reads 87 to 91 ps at
SS. The SDC limits clock-path slew to 80 ps and the tree is built to meet it at SS. The project's own script reads the
slew at each pin of the clock tree (buffers, gates and clock pins) at each corner and mode, and ``make signoff`` fails
where one is over.


Estimates and stage margins
---------------------------

Every stage before detailed routing times the design on estimated wires: placement and the tree on Steiner lengths
(``set_wire_rc``), global route on its own routes (``set_layer_rc`` for each layer). The figures per micron are
the platform's, fitted to this block's extraction by ``make own-rc-fit`` and kept in ``flow/vlsu/layer_rc.tcl`` with
the name of the run they came from. The fit is a least-squares one over every routed net:

- capacitance: each net's extracted capacitance on its global-route length per layer, with the pin count as one more
  column. The global route of the routed database is the one that the estimate multiplies. The estimate runs a wire
  on M2 from every pin to the centre of its global-route cell, so it counts about twice the detailed route's length
  on M2, while the detailed route reaches most pins by a via. Without the pin column, nets of 1 to 5 um came out 25%
  heavy and nets over 50 um 4% light. The fit gives about -0.065 fF a pin, which the estimate cannot hold as such,
  so it is folded into M2's figure at the ratio of pins to M2 global-route length over all nets;
- resistance: each net's extracted resistance on its detailed-route length per layer, with the via count as one more
  column, each layer then scaled by its detailed over its global-route length;
- the placement estimate's signal wire: the extracted capacitance and the fitted resistance per micron of detailed
  route over all nets; the clock wire takes M5's figures, the tree's layer.

A layer's figure averages over its neighbours: a net on a sparse stretch of M6 has a quarter less coupling than the
mean, and the estimate cannot know that. The specification's correlation target (200 worst setup paths within 5% of
extraction) is measured by the project's own script on the final layout.

Each repair runs with a setup margin for what the later stages lose. The loss of an endpoint from a stage is its slack
at that stage less its slack after extraction of the final layout. The statistic is the worst loss over the
near-critical endpoints, rounded up to 5 ps: an endpoint that ends with more slack needed no margin, and repair at a
later stage wins some of the loss back on the others. Near critical means within 50 ps of failing after extraction,
or within 50 ps of the least extracted slack when the block ends with more than 50 ps to spare, so that the statistic
still has endpoints to rest on. ``scripts/check_stage_margins.py``
computes it from a run's stage databases and writes ``flow/vlsu/margins.tcl``; the flow reads that file. The
specification's target, that no endpoint that meets its post-tree margin fails after extraction, is checked by the
same script on every run.

Protocol models
===============

The ordering rules and the replay of requests across a core reset are model-checked with two Murphi models in
``model/``. You run them with ``make model`` (or ``make -C model``), and the seeded faults with ``make -C model
faults``. Both run outside CI on rumur with two threads, and a run that passes five minutes fails. Each model is sized
at the smallest point at which requests collide: two beat addresses (lines), three queue entries and two slots in each
beat buffer. Two runs take a third store slot, for the reason given below.

The message model holds the messages between the unit, the cache and the register file. These are read requests with
their slot ids, responses in any order, write beats, a load's register write, a store's register reads, and the core
reset of the unit and the cache together. A message that a state does not expect is an error. A load issues when no
older store that overlaps its lines is still unissued in the queue or has a beat in the store address queue that the
cache has not accepted. Its register write is sent only after every older store has sent its register reads. The
model checks that each slot belongs to one load at a time, that each load reads a line as the newest older store left
it, that each store reads a register as the newest older load left it, and that a busy unit can always move.

The pipeline model steps the issue pipeline cycle by cycle with the queue, the scoreboard and store wait bits, the
store address queue, the slot tables, the two result sets and the program-order counts. It has only the stalls and
bypasses that this specification states: the same-cycle write event into a new store's wait bit, the early buffer
read, the write-stage hold and the permute hold behind a full result set. The write-stage hold is a flag per result
set, taken from the stores-read count of the cycle before and kept once true. Each store address queue entry keeps its
drain condition the same way. A deadlock is found by a closing phase, in which dispatch stops and the cache takes and
answers everything, so a busy state that only repeats itself is reported. The model checks the message model's
properties, and also that no beat-buffer slot is read in the cycle it is written, that each completion comes from its
own done pulse, and that the cache never gets a read and a write of one line in the same cycle.

Counts are unbounded in the ``pipeline`` run. The ``pipeline_wrap`` run wraps them at 3 bits, compares signed
differences over half that range as the RTL does at 7 bits, and stops dispatch while the stores-accepted count is 3 or
more ahead of the oldest store address queue entry. That is 3/8 of the range, the scale of 48 at 128. In both runs
each family of counts is turned by a common amount every cycle, which keeps every comparison, so that equal histories
give one state. The ``pipeline_wrap_store_slots3`` run adds a third store slot, because the kept drain condition only
matters for a store that has finished, has its condition true and still waits in the buffer while loads pass it. With
two slots every buffered beat fits in the drain register and the output queue, so no store waits there.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 36 22

   * - Run
     - States
     - Time
     - Size and what is left out
     - Result
   * - ``messages``
     - 537,417
     - 10 s
     - Three registers. No counts, since order is exact by position.
     - Pass, every cover hit
   * - ``pipeline``
     - 1,208,632
     - 84 s
     - Two registers. No dispatch stop, because unbounded counts never wrap.
     - Pass, every cover hit
   * - ``pipeline_slots3``
     - 1,982,412
     - 158 s
     - Three load slots, so the ring wraps inside a load.
     - Pass, every cover hit
   * - ``pipeline_wrap``
     - 1,566,400
     - 99 s
     - 3-bit counts with the dispatch stop and kept drain condition.
     - Pass, every cover hit
   * - ``pipeline_wrap_store_slots3``
     - 3,450,336
     - 201 s
     - As ``pipeline_wrap``, with three store slots.
     - Pass, every cover hit

The states and times are from one run of ``make model`` with two threads. Earlier runs of the first four took 7, 52,
105 and 61 seconds for the same state counts, so the time depends on the load of the machine. The new run has the
least margin, about a third of the limit.

The models leave the following out:

- The permute hold and the align stall behind it. They need an older store and three loads, so four queue entries. A
  four-entry run did not finish in five minutes, even bounded to a depth of 24 cycles (7.2 million states, 1.7 million
  still queued).
- The beat that align takes from the response register after it was written to the buffer. That path only saves a
  buffer read.
- The input stage ahead of the queue. In the model an accepted operation is in the queue and counted in the same
  cycle, so the registered ready of the dispatch stop is one cycle late there and two cycles late in the RTL.
- More than one register per operation, the read limit, the APB side and error records.

Seeded faults
-------------

Each fault takes out one rule, and the run passes when rumur reports the expected counterexample. In one run of
``make -C model faults`` with two threads, every fault was found within 55 seconds and 1.5 million states.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Run
     - Rule taken out
     - Counterexample
   * - ``messages_fault1``
     - The cache keeps its requests over a core reset.
     - read response for a slot that does not await it
   * - ``messages_fault2``
     - A load's register write does not wait for older stores' reads.
     - store reads a register other than as its newest older load left it
   * - ``messages_fault3``
     - A store's first beat does not wait for older loads' requests.
     - load reads a line other than as its newest older store left it
   * - ``messages_fault4``
     - A load ending in a cache error keeps its scoreboard and wait bits.
     - deadlock
   * - ``messages_fault5``
     - A store waits on the live scoreboard, which counts younger loads.
     - deadlock
   * - ``messages_fault6``
     - A load issues past an older overlapping store not yet issued.
     - load reads a line other than as its newest older store left it
   * - ``pipeline_fault1``
     - A store waits on the live scoreboard.
     - deadlock
   * - ``pipeline_fault2``
     - No bypass of a same-cycle write event into a new store's wait bit.
     - deadlock
   * - ``pipeline_fault3``
     - A load's register writes do not wait at the write stage for older stores' reads.
     - store reads a register other than as its newest older load left it
   * - ``pipeline_fault4``
     - A load ending in a cache error sends no write events.
     - deadlock
   * - ``pipeline_fault5``
     - An error load is passed over while read requests are pending.
     - read and write of one line accepted in one cycle
   * - ``pipeline_fault6``
     - Align reads a buffer slot in the cycle that writes it (three load slots).
     - buffer slot read in the cycle it is written
   * - ``pipeline_fault7``
     - A load issues past an older overlapping store not yet issued.
     - load reads a line other than as its newest older store left it
   * - ``pipeline_wrap_fault8``
     - No dispatch stop for the store span, 3-bit counts.
     - load reads a line other than as its newest older store left it
   * - ``pipeline_wrap_fault9``
     - The drain condition of a store address queue entry is not kept once true, 3-bit counts, three store slots, one
       register.
     - deadlock

The counterexample of ``pipeline_wrap_fault9`` takes 16 cycles before the closing phase. The cache holds ``dc_wreq_ready`` low while a one-beat
and a two-beat store to line 0 finish. The second beat of the two-beat store then waits in the buffer behind the full
output queue, with its drain condition true. Four reserved loads advance the loads-requested count by half its range,
so the condition, taken again, reads false, and the store never drains once the cache takes the other beats. The case
needs the third store slot. At two slots the same fault with one register explores all 2,143,928 states and finds no
deadlock, only a cover not hit, which is why the run at the model's usual size could not find it.

The fault run is cut to one register to stay inside five minutes. With two registers a trial run with two threads found
the deadlock only after 8.4 million states and 457 seconds. The cut leaves out everything that needs two registers.
With one, every store depends on every older load through its wait bit, so no load's write is held for an older
store's reads and no drain is held for older loads' requests. Every trace of the cut run is also a trace of
``pipeline_wrap_store_slots3``, which keeps both registers and passes with every cover hit.

Count wrap
----------

With 3-bit counts and no dispatch stop, the pipeline model finds a load that reads stale memory. A store to line 0 has
all its beats in the buffer and has completed, and the cache holds ``dc_wreq_ready`` low, so its entry stays in the
store address queue. Error stores then complete one after another, each advancing the stores-accepted count. A load
from line 0 accepted after the count has run more than half the range past the store's number sees the store as
younger, passes the overlap compare, and reads the line before the store's beats reach the cache. At 7 bits the same
case takes 64 error stores. The queue depth does not bound it, because completed stores leave the queue.

The fix is the dispatch stop (*Saltmarsh-VLSU interface*, section Dispatch and completion), which compares the oldest
store address queue entry with the stores-accepted count. Because the ready is registered and the count follows the
input stage, a few more stores can be accepted before the stop takes hold, which still leaves every store number in use
within 64 of every load's recorded count. The stop costs nothing in normal traffic, since it needs 47 stores handed over
while one store waits on the cache. It cannot deadlock, because the oldest entry drains on older loads' requests alone,
and those loads are already in the unit. The drain condition of each entry is kept once true for the same reason on the
load side.

The testbench carries both counterexamples. Run ``errors`` holds a store in the store address queue with
``dc_wreq_ready`` low, sends 80 reserved stores and then a load of the store's line, and checks that dispatch stops
before the 64th reserved store and resumes once the store drains. Run ``order`` passes 72 loads to another line while
two stores are held, which needs the kept drain condition.

Decisions taken for the models
------------------------------

- A load's register writes that wait at the write stage keep the result set, so the permute of a third load waits and
  align stalls. The beat align expects is then written to the buffer and read back when align moves on.
- An error store advances the stores-read count only while no store is reading, so the count stays an exact prefix
  and the write-stage hold counts error stores as read.
