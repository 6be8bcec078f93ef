========================
Saltmarsh-VLSU interface
========================

The block ``vlsu`` connects to dispatch, the L1 data cache, the SIMD register file and an APB4 bus. Every port name
starts with the prefix of its interface. All ports run on ``clk`` except the APB ports and scan chain 15, which run on
``apb_clk``. A cycle below is a ``clk`` cycle, and a signal is "at the port in cycle t" when it is there between the
rising edges that start and end cycle t. Every output comes from a register except ``disp_ready`` and
``apb_pready``, which are gated by their reset ports, and ``rf_wrN_*``, which pass a multiplexer from registers under
registered selects. The operation word, the data layout and the completion codes are specified in *Saltmarsh-VLSU
specification*, sections Operations and Data layout.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 19 6 8 9 11 47

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low, shared with the cache
   * - ``apb_clk``
     - in
     - 1
     -
     - west
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - west
     - APB reset, active low
   * - ``dc_rreq_valid``
     - out
     - 1
     - ``clk``
     - north
     - a read request is presented
   * - ``dc_rreq_ready``
     - in
     - 1
     - ``clk``
     - north
     - the cache accepts the request in this cycle
   * - ``dc_rreq_addr``
     - out
     - 47:5
     - ``clk``
     - north
     - line address
   * - ``dc_rreq_id``
     - out
     - 6
     - ``clk``
     - north
     - load beat buffer slot that the response fills
   * - ``dc_rresp_valid``
     - in
     - 1
     - ``clk``
     - north
     - a response beat is at the port
   * - ``dc_rresp_id``
     - in
     - 6
     - ``clk``
     - north
     - id of the request answered
   * - ``dc_rresp_data``
     - in
     - 256
     - ``clk``
     - north
     - the line, byte i in bits 8i+7 to 8i
   * - ``dc_rresp_err``
     - in
     - 1
     - ``clk``
     - north
     - the read failed and the data are not used
   * - ``dc_wreq_valid``
     - out
     - 1
     - ``clk``
     - north
     - a write beat is presented
   * - ``dc_wreq_ready``
     - in
     - 1
     - ``clk``
     - north
     - the cache accepts the beat in this cycle
   * - ``dc_wreq_addr``
     - out
     - 47:5
     - ``clk``
     - north
     - line address
   * - ``dc_wreq_data``
     - out
     - 256
     - ``clk``
     - north
     - the bytes, byte i in bits 8i+7 to 8i
   * - ``dc_wreq_mask``
     - out
     - 32
     - ``clk``
     - north
     - bit i enables byte i
   * - ``disp_valid``
     - in
     - 1
     - ``clk``
     - south
     - an operation is offered
   * - ``disp_ready``
     - out
     - 1
     - ``clk``
     - south
     - the unit takes the operation in this cycle
   * - ``disp_op``
     - in
     - 96
     - ``clk``
     - south
     - the operation word
   * - ``disp_cmp_valid``
     - out
     - 1
     - ``clk``
     - south
     - an operation completes
   * - ``disp_cmp_tag``
     - out
     - 7
     - ``clk``
     - south
     - its tag
   * - ``disp_cmp_err``
     - out
     - 2
     - ``clk``
     - south
     - its completion code
   * - ``disp_sb_empty``
     - out
     - 1
     - ``clk``
     - south
     - no store beat is waiting for the cache
   * - ``rf_wr0_en``, ``rf_wr1_en``
     - out
     - 1
     - ``clk``
     - south
     - a register write is at the port
   * - ``rf_wr0_preg``, ``rf_wr1_preg``
     - out
     - 7
     - ``clk``
     - south
     - physical register written
   * - ``rf_wr0_be``, ``rf_wr1_be``
     - out
     - 16
     - ``clk``
     - south
     - bit b enables byte b
   * - ``rf_wr0_data``, ``rf_wr1_data``
     - out
     - 128
     - ``clk``
     - south
     - the register's bytes, byte b in bits 8b+7 to 8b
   * - ``rf_rd0_en``, ``rf_rd1_en``
     - out
     - 1
     - ``clk``
     - south
     - a register read is at the port
   * - ``rf_rd0_preg``, ``rf_rd1_preg``
     - out
     - 7
     - ``clk``
     - south
     - physical register read
   * - ``rf_rd0_data``, ``rf_rd1_data``
     - in
     - 128
     - ``clk``
     - south
     - read data, two cycles after the read
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - west
     - APB4 select, enable and direction
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - west
     - byte address of the register
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - west
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``apb_clk``
     - west
     - write strobes, bit s for bits 8s+7 to 8s
   * - ``apb_pprot``
     - in
     - 3
     - ``apb_clk``
     - west
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - west
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - west
     - the access completes
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - west
     - the access failed
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - west
     - test mode, the reset ports drive the resets directly
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - both
     - west
     - chain k on bit k, chains 0 to 14 on ``clk``, chain 15 on ``apb_clk``

On the north edge the read ports sit in the west half and the write ports in the east half. On the south edge the
register-file write ports sit in the west half, dispatch and completion in the centre and the read ports in the east
half. In functional use ``scan_en`` and ``scan_mode`` are held at 0.


Timing
======

Dispatch and completion
-----------------------

An operation is handed over at a rising edge of ``clk`` when ``disp_valid`` and ``disp_ready`` are both high, and
``disp_op`` is sampled then. ``disp_ready`` is a register ANDed with ``rst_n`` and does not depend on ``disp_valid``.
It is low while ``QUEUE_DEPTH`` operations are held, each from the cycle after its handover to the cycle before its
completion. It is also low while the oldest store whose beats the cache has not all accepted has 47 or more stores
behind it that were handed over at least three cycles earlier, and it then rises again in the second cycle after the
cache accepts that store's last beat. It is low while the core domain is in reset.

Each operation handed over completes exactly once, in the order it was handed over, with ``disp_cmp_valid`` high for
one cycle together with its tag and code. At most one operation completes a cycle. Completions come in the cycle after
the operation retires, and no earlier than this:

* a load in the cycle after its last register write is at the port, so its results are in the register file when the
  core sees the completion,
* a store in the cycle after its last beat is written into the store beat buffer, which can be before the cache has
  accepted it,
* an operation with code 1 or 2 in the cycle after it reaches the head of the queue, once the issue logic of its kind
  has passed it.

``disp_sb_empty`` is a register. It is low from the cycle after a store without an error code is handed over until the
second cycle after the cache accepts the last beat of the last such store. A store with code 1 or 2 never lowers it.
A barrier in the core waits for it to be high.

.. list-table:: Earliest timing, counted from the handshake in cycle 0
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - load or store issues inside the unit
     - 2
   * - first read request of a load at ``dc_rreq``
     - 3
   * - first register reads of a store at ``rf_rd0`` and ``rf_rd1``
     - 3
   * - first write beat at ``dc_wreq`` of a one-beat store of one or two registers. Each further beat and a second
       read cycle (registers 2 and 3) add one
     - 10
   * - completion at ``disp_cmp`` of an operation with code 1 or 2
     - 4

Cache reads
-----------

``dc_rreq`` is a valid/ready interface. A request is accepted at a rising edge where ``dc_rreq_valid`` and
``dc_rreq_ready`` are both high. Once ``dc_rreq_valid`` is high, it and the address and id hold until accepted, and
``dc_rreq_valid`` does not depend on ``dc_rreq_ready``. Requests go out in program order of the loads and in beat order
within a load.

A load's requests go out one a cycle, and each of its lines differs from the first in ``addr[11:5]`` only, because no
executed span crosses a page.

The id of a request is the slot of the load beat buffer that its response fills. A slot is awaited from the cycle its
request is accepted until its response is at the port. Slots are given out in order around the ring of 64, and a
slot is given out again only after its response has arrived and been used, so no two awaited requests share an id. A
request counts against the read limit from the cycle it is presented through the cycle after its response is at the
port. The unit presents a new request only in the cycle after one in which fewer than ``RD_LIMIT`` + 1 requests count
(section Registers).

``dc_rresp`` has no ready. A response is taken in each cycle in which ``dc_rresp_valid`` is high, and its id names the
request it answers. Responses may come in any order.

Cache writes
------------

``dc_wreq`` is a valid/ready interface with the same rules as ``dc_rreq``. Write beats go out in store program order and
in beat order within a store, one a cycle while ``dc_wreq_ready`` is high. A beat writes only the bytes whose mask bits
are set.

Register-file writes
--------------------

A write is at the port when ``rf_wrN_en`` is high, and the register file takes it in that cycle. There is no ready,
and the write ports never stall. The write changes exactly the bytes whose ``rf_wrN_be`` bits are set.

* A load writes registers 0 and 1 together (``rf_wr0`` carries register 0 and ``rf_wr1`` register 1), and registers 2
  and 3 together in the next cycle. A register r >= n is not written.
* Loads write in program order.
* A load's writes wait until every older store has all of its register reads at the port.
* ``rf_wr0`` and ``rf_wr1`` never name the same register in one cycle.
* A load that ends with a cache error writes no register.

Register-file reads
-------------------

A read is at the port when ``rf_rdN_en`` is high. If ``rf_rdN_en`` is high in cycle t, the register file returns the
register on ``rf_rdN_data`` in cycle t + 2, with every write that was at the port before cycle t. A store reads
registers 0 and 1 together and registers 2 and 3 in the next cycle (``rf_rd0`` carries registers 0 and 2, ``rf_rd1``
registers 1 and 3), and reads only registers r < n. ``rf_rdN_data`` is ignored in the cycles that do not answer a read.

APB
---

The register block is an APB4 target with no wait states. Outside reset ``apb_pready`` is high in every access phase,
so each access takes a setup phase and one access phase. ``apb_prdata`` and ``apb_pslverr`` are registered on the edge
that ends the setup phase, hold through the access phase and are 0 outside it. A write takes effect on the edge that
ends its access phase. ``apb_prdata`` is 0 on writes and on failed accesses. ``apb_pprot`` is ignored, and so is
``apb_pstrb`` on reads.


Registers
=========

Every register is 32 bits wide at a multiple of 4. An access to any other address, unaligned ones included, and a
write to a read-only register complete with ``apb_pslverr`` high and change nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 18 42

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - read only
     - 0x564C5355
     - block identifier ("VLSU")
   * - 0x004
     - ``CONFIG``
     - read and write
     - 0x0000003F
     - configuration
   * - 0x008
     - ``STATUS``
     - read, write 1 to clear
     - 0x00000001, bit 1 as the core
     - handshake state and error flags
   * - 0x00C
     - ``ERR_INFO``
     - read only
     - 0
     - the recorded error
   * - 0x010
     - ``ERR_ADDR_LO``
     - read only
     - 0
     - operation address bits 31:0 of the recorded error
   * - 0x014
     - ``ERR_ADDR_HI``
     - read only
     - 0
     - operation address bits 47:32 of the recorded error in bits 15:0

Bits not listed below read as 0 and ignore writes.

.. list-table:: ``CONFIG``
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``RD_LIMIT``
     - most read requests outstanding, minus one. The reset value 63 allows 64. Written only when ``apb_pstrb[0]`` is
       set

A read of ``CONFIG`` returns the value last written, which the core may not have taken yet. Every write to ``CONFIG``
sends the value to the core again, also one with ``apb_pstrb[0]`` clear that leaves the value unchanged. The core domain
holds its own copy, which returns to 63 with a core reset and changes only when a handshake brings it a new value. A new
value acts from the cycle the core takes it. Requests already presented are not withdrawn, so after a lower limit is
taken the count of outstanding requests falls to it as responses come.

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 10 18 72

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``CFG_PENDING``
     - a ``CONFIG`` value has not yet been taken by the core domain
   * - 1
     - ``CORE_RESET``
     - the core domain is in reset, as seen through a synchronizer
   * - 8
     - ``ERR_VALID``
     - an error record is held. Write 1 to clear
   * - 9
     - ``ERR_OVERRUN``
     - an error happened while a record was held or in transfer, and was not recorded. Write 1 to clear

The clear bits act only when ``apb_pstrb[1]`` is set. A record from the core is not taken while a write to ``STATUS`` is
in its setup or access phase, so a clear never meets a new record on one edge.

.. list-table:: ``ERR_INFO``
   :header-rows: 1
   :widths: 10 14 76

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``CODE``
     - completion code 1, 2 or 3, or 0 for a dropped response
   * - 2
     - ``DROP``
     - the record is a dropped response
   * - 3
     - ``STORE``
     - the recorded operation is a store, 0 for a load and for a dropped response (from release 1.3)
   * - 14:8
     - ``TAG``
     - tag of the operation, 0 for a dropped response
   * - 21:16
     - ``SLOT``
     - id of the dropped response, 0 for an operation

An error record is made when an operation completes with a nonzero code and when a response is dropped. The address
registers hold the operation's address, and 0 for a dropped response. ``STORE`` is the operation word's ``store`` bit,
so it is 1 for every store form (ST1 to ST4 and the single-lane stores) whatever the completion code, a store with a
reserved encoding or a page crossing included. Like ``CODE`` and ``TAG``, it resets to 0, changes only when a record is
stored and stays readable after ``ERR_VALID`` is cleared. In release 1.2 and earlier bit 3 reads as 0. When an error
record reaches the register block with ``ERR_VALID`` clear, it is stored and ``ERR_VALID`` is set, together with
``ERR_OVERRUN`` when the record carries the overrun bit. When ``ERR_VALID`` is already set, the held record stays and
``ERR_OVERRUN`` is set. Clearing ``ERR_VALID`` leaves the record readable until the next one is stored.

An error that finds the previous record still held or in transfer in the core domain is not recorded, and the core
domain keeps it as a pending overrun. The next record sent carries it, and if no error comes first, a record that
carries only the overrun is sent as soon as the crossing is idle. That record sets ``ERR_OVERRUN``, stores nothing and
leaves ``ERR_VALID`` as it is. If ``ERR_VALID`` is clear when it arrives, ``STATUS`` shows ``ERR_OVERRUN`` with
``ERR_VALID`` clear, and ``ERR_INFO`` and the address registers still hold the last record stored. A retire error and a
dropped response come in one cycle when the response was at the port two cycles before the operation's completion.
The retire error is then sent with its overrun bit set, and the drop is not recorded.

The crossing times are bounded as follows. A write to ``STATUS`` that holds a record off adds its own length to the
three bounds of error records.

* A record is stored at most 4 ``apb_clk`` and 3 ``clk`` cycles after the completion or dropped response that makes
  it.
* After sending a record, the core domain sends no other for at most 8 ``apb_clk`` and 8 ``clk`` cycles.
* A pending overrun sets ``ERR_OVERRUN`` at most 12 ``apb_clk`` and 10 ``clk`` cycles after the completion or dropped
  response whose error was lost.
* The core takes a ``CONFIG`` value at most 1 ``apb_clk`` and 4 ``clk`` cycles after a write that finds the
  configuration handshake idle, and ``CFG_PENDING`` falls at most 8 ``apb_clk`` and 8 ``clk`` cycles after that
  write.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - A load after an older store whose bytes it overlaps
     - The load's first read request is presented only after the cache has accepted, in an earlier cycle, the last
       beat of every older store to any of the load's lines. The load returns the store's data. Overlap is judged by
       32-byte line, so a load also waits for a store to other bytes of its line.
   * - A store after an older load of the same bytes
     - The store's first write beat is presented only after the cache has accepted, in an earlier cycle, every read
       request of every older load. The load returns the data from before the store.
   * - A read request and a write beat to one line in the same cycle
     - The unit never presents this pair. A read and a write that the cache accepts in one cycle are to different
       lines, and their order is free.
   * - A store that reads a register an older load writes
     - The store's read is at the port only after that load's write was at the port in an earlier cycle. It reads the
       loaded value.
   * - A load that writes a register an older store reads
     - The load's writes are at the port only after the store's reads were all at the port in an earlier cycle. The
       load may issue and fetch its beats before that. The store reads the old value.
   * - A store that reads the register of an older load that ended in error
     - The load writes nothing, so the store stores the register's contents from before that load.
   * - Two register writes in one cycle
     - They name different registers.
   * - Two responses for one slot
     - The first is taken. The second arrives when the slot is not awaited, so it is dropped and logged as an error
       record with ``DROP`` set and ``SLOT`` equal to its id. A response for a slot that is awaited is always taken as
       that slot's data, so the cache must not send a second response after the slot has been given out again.
   * - A response at the port in the cycle its request is accepted
     - The slot is already awaited, so the response is taken as its data, and a later response for the slot is
       dropped and logged. The cache answers no earlier than the next cycle.
   * - An APB write to ``CONFIG`` while a configuration handshake is busy
     - ``CONFIG`` takes the new value at once and ``CFG_PENDING`` stays high. The value in transfer is not disturbed.
       When the handshake is idle, the value then in ``CONFIG`` is sent, so of several writes only the last one is
       sure to reach the core.
   * - A configuration change with operations in flight
     - Operations carry on unchanged. The new read limit acts from the cycle the core takes it and governs only new
       requests.
   * - A write to ``STATUS`` while a record arrives
     - The record waits until the access phase has ended and then takes effect, so an error record leaves
       ``ERR_VALID`` set and a record of an overrun alone leaves ``ERR_OVERRUN`` set.
   * - A retire error and a dropped response in one cycle (section Registers)
     - The retire error is recorded with ``ERR_OVERRUN`` and the drop is not recorded.
   * - An error while the previous record is held or in transfer, and no later error
     - ``ERR_OVERRUN`` is set once the crossing is idle. ``ERR_VALID`` and the stored record do not change. A clear
       of ``ERR_OVERRUN`` before the overrun arrives is followed by ``ERR_OVERRUN`` set again.
   * - An APB access during ``apb_rst_n``
     - ``apb_pready`` is low, so the access waits. It completes after the APB reset is released, against the reset
       values.


Resets
======

Each reset asserts asynchronously and is released through a synchronizer in its own domain. The logic behind a reset
stays in reset until two or three rising edges of its clock after the reset port rises. No port accepts a transfer
while the logic behind it is in reset.

* ``disp_ready`` falls as soon as ``rst_n`` falls, and ``apb_pready`` as soon as ``apb_rst_n`` falls. Each rises one
  cycle after its domain's synchronous reset is released, on the third rising edge of its clock after the reset port
  rises (the fourth when the release falls close to an edge). A transfer offered in that cycle is taken.
* Responses at ``dc_rresp`` while the core domain is in reset are ignored, and are not logged.
* Every other output is cleared by the domain's synchronous reset. It keeps its value until the first rising edge
  after the reset port falls, and is then 0, except ``disp_sb_empty``, which is 1. A request presented when ``rst_n``
  falls is withdrawn without acceptance. These outputs are not reset: ``dc_rreq_addr``, ``dc_wreq_data`` and
  ``rf_wrN_data``. They have no meaning while their valid or enable is low.

Each reset must stay low for at least 4 ``apb_clk`` periods (40 ns, 32 ``clk`` cycles) with both clocks running. This
holds for each reset alone and for both together.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The operation queue, both paths and the store address queue are emptied. Operations that had not completed are
       dropped without a completion, and store beats that the cache had not accepted are lost, so a store can be
       partly written. The cache is reset with ``rst_n``, so no response to a request from before the reset arrives
       after it. The register file is not touched after the reset. The core's read limit returns to 64 requests, and
       the APB side resends ``CONFIG`` once it sees ``CORE_RESET`` fall, with ``CFG_PENDING`` high until the core takes
       it. The APB registers keep their values. An error event lost to the reset is not recorded, and a pending overrun
       that has not been sent is dropped. A register write at the port in the cycle in which ``rst_n`` falls may or may
       not be taken.
   * - ``apb_rst_n`` alone
     - The APB registers return to their reset values, and the reset ``CONFIG`` (64 requests) is sent to the core.
       Operations carry on. A record that the APB side had already taken is cleared with the registers. A record
       still in transfer from the core, or a pending overrun, is delivered after the APB domain leaves reset.
   * - both
     - Both domains return to their reset values. The first configuration sent after the release is the reset value.

A reset of one side does not corrupt a handshake between the domains. The receiving side gets the whole old value
or nothing (*Saltmarsh-VLSU specification*, section Crossings).


Duties of the neighbours
========================

The unit relies on the following, and does not check them.

Dispatch
--------

* It hands over an operation only when each of its source registers is ready in the register file or is written by an
  older load in this unit that has not completed.
* It never has two loads in flight with one destination register. A load is in flight from the cycle of its handover to
  the cycle before its completion, so a load with the same destination may be handed over in the completion cycle. If
  this is broken, the register's contents and the data of stores that read it are undefined.
* A single-lane load keeps the other bytes of its registers, so dispatch names the physical registers that hold them.
* A load names a different physical register for each r < n.

Register file
-------------

* A read with ``rf_rdN_en`` high in cycle t returns in cycle t + 2 the register with every write that was at the port
  before cycle t. The unit does not read a register in the cycle it writes it, or in the next.
* Each write is taken in its cycle, for the enabled bytes only, without a stall.

Cache
-----

* It serves requests in the order it accepts them, reads and writes together. A read accepted after a write to its line
  returns the written bytes.
* It answers each accepted read exactly once, with the request's id, no earlier than the cycle after acceptance, and
  with ``dc_rresp_err`` high when the read fails.
* It is reset with ``rst_n``, and answers no request accepted before a core reset after it.
