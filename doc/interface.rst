Carmel-LMM interface
====================

Carmel-LMM looks to the host like one x16 LPDDR5-4800 device in bank-group mode with BL16. The PHY
hands the core one CA edge and one 64-bit word of DQ per ``ck_core`` cycle (1.2 GHz, twice the host's
600 MHz CK). Rows are held on chip and are fetched from the emulator over a 128-bit link when the host
activates a row that is not resident. This note gives what is seen at the ports and in the registers,
fully enough to verify from.

Throughout, cycle 0 is the ``ck_core`` cycle in which a command's first CA edge (``phy_cs`` high) is
at the port, and a latency is the difference between two such cycle numbers at the ports.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``ck_core``, ``rst_core_n``
     - in
     - 1, 1
     -
     - core clock from the PHY, core reset (low active, asynchronous assert)
   * - ``phy_cs``, ``phy_ca``
     - in
     - 1, 7
     - ck_core
     - one CA edge per cycle, ``phy_cs`` high on a command's first edge
   * - ``phy_wr_data``, ``phy_wr_dmi``
     - in
     - 64, 8
     - ck_core
     - four beats of write data per burst, one DMI bit per byte
   * - ``phy_rd_data``, ``phy_rd_dmi``, ``phy_rd_valid``
     - out
     - 64, 8, 1
     - ck_core
     - read data, read DBI flags, high for each transferred beat
   * - ``stall_req``
     - out
     - 1
     - ck_core
     - asks the host to pause
   * - ``ck_link``, ``rst_link_n``
     - in
     - 1, 1
     -
     - link clock (400 MHz), link reset, shared with the emulator's end of the link
   * - ``lnk_rx_valid``, ``lnk_rx_data``, ``lnk_rx_ready``
     - in, in, out
     - 1, 128, 1
     - ck_link
     - frames from the emulator
   * - ``lnk_tx_valid``, ``lnk_tx_data``, ``lnk_tx_ready``
     - out, out, in
     - 1, 128, 1
     - ck_link
     - frames to the emulator
   * - ``ck_reg``, ``rst_reg_n``
     - in
     - 1, 1
     -
     - register clock (50 MHz), register-port reset
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - ck_reg
     - register request, held until ``reg_ack``
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ck_reg
     - acknowledge, read data valid while ``reg_ack`` is high
   * - ``ck_scan``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, in, out
     - 1, 1, 1, 16, 16
     - ck_scan
     - scan shift; ``scan_mode`` and ``scan_en`` are 0 in functional use

The three clocks are asynchronous to each other. Each reset is asserted asynchronously and released
inside the core on its own clock.

Commands
--------

A command takes one CK, that is two ``ck_core`` cycles: the first edge with ``phy_cs`` high and the
second edge in the next cycle. ``phy_cs`` is ignored on a second edge. First edges fall an even
number of cycles apart, in the phase of the host's CK, from the first command after a core reset on.
ACT is ACT-1 followed by ACT-2
in the next CK, and MRW is MRW-1 followed by MRW-2. Commands follow the JESD209-5 edge order: the
opcode, C0 and C3 to C5 come on the first edge, the bank, C1, C2 and AP on the second.

The opcode is ``{CA2, CA1, CA0}`` of the first edge.

.. list-table::
   :header-rows: 1

   * - command
     - CA2 CA1 CA0
     - first edge CA3 to CA6
     - second edge CA0 to CA6
   * - ACT-1
     - 1 1 1
     - R14 R15 R16 R17
     - BA0 BA1 BG0 BG1 R11 R12 R13
   * - ACT-2
     - 1 1 0
     - R7 R8 R9 R10
     - R0 to R6
   * - RD16
     - 0 0 1
     - C0 C3 C4 C5
     - BA0 BA1 BG0 BG1 C1 C2 AP
   * - WR16
     - 0 1 0
     - C0 C3 C4 C5
     - BA0 BA1 BG0 BG1 C1 C2 AP
   * - MWR16
     - 0 1 1
     - C0 C3 C4 C5
     - BA0 BA1 BG0 BG1 C1 C2 AP
   * - MRW-2
     - 1 0 0
     - OP0 to OP3
     - OP4 to OP7 on CA0 to CA3
   * - MRR
     - 1 0 1
     - don't care
     - MA0 to MA6
   * - NOP
     - 0 0 0
     - 0 0 0 0
     - don't care
   * - PRE
     - 0 0 0
     - 1 0 0 0
     - BA0 BA1 BG0 BG1 on CA0 to CA3, all banks on CA6
   * - REF
     - 0 0 0
     - 0 1 0 0
     - BA0 BA1 BG0 BG1 on CA0 to CA3, all banks on CA6
   * - MRW-1
     - 0 0 0
     - 1 1 0 0
     - MA0 to MA6

The bank number is ``{BG1, BG0, BA1, BA0}``, the burst column is ``{C5, C4, C3, C2, C1, C0}`` (64
bursts of 32 bytes in a 2 KB row) and the row is R17 to R0. Any other first edge with opcode 0 0 0 is
unsupported: it is counted and ignored. An ACT-2 takes the bank and high row bits of the last ACT-1,
and an MRW-2 the address of the last MRW-1. AP on RD16, WR16 or MWR16 precharges the bank after the
access.

Mode registers
--------------

.. list-table::
   :header-rows: 1

   * - MA
     - field
     - reset
     - meaning
   * - 0
     - OP[7:0], read-only
     - 0x5C
     - device code
   * - 1
     - OP[3:0]
     - 0
     - read latency RL = 8 + OP[3:0] core cycles (8 to 23)
   * - 2
     - OP[3:0]
     - 0
     - write latency WL = 4 + OP[3:0] core cycles (4 to 19)
   * - 3
     - OP0, OP1, OP2
     - 1, 0, 0
     - data mask enable, write DBI enable, read DBI enable

MRW to MR0 is ignored and not counted, and MRW to any other address is counted as unsupported. MRR
of any other address returns 0. MRR data come back like a read burst at RL: four beats, each with
the register in bits [7:0] and zeros elsewhere, ``phy_rd_dmi`` zero. MRR never stalls. A new RL or
WL applies from the cycle after its MRW-2.

Reads
-----

A read returns one BL16 burst, 32 bytes, as four 64-bit beats on ``phy_rd_data`` in four consecutive
unfrozen cycles, lowest bytes first. The first beat is at the port in cycle RL, with the RL in force
at the read command, and ``phy_rd_valid`` is high exactly in the cycles that carry a beat. With read
DBI enabled, a byte with more than four ones is sent inverted with its ``phy_rd_dmi`` bit set.
Otherwise ``phy_rd_dmi`` is 0.

Hits sustain one burst every four core cycles, so back-to-back reads to different bank groups at
tCCD_S give a continuous stream on ``phy_rd_data``.

RD16, MRR, WR16 and MWR16 share the device's one DQ bus, and the host must not let the data of two of
them overlap in time, as JESD209-5 spaces them. The core does not check this (a parameter of 0, a
lowered RL or WL, or an MRR beside a read can bring bursts together), and where bursts overlap the
outcome is not defined.

Writes
------

Write data are at the port in cycles WL to WL+3 of the host timeline, with the WL in force at the
write command, beat 0 first. The DMI bits are read according to MR3.

.. list-table::
   :header-rows: 1

   * - DM
     - write DBI
     - DMI high
     - DMI low
   * - off
     - off
     - ignored
     - ignored
   * - on
     - off
     - byte masked
     - byte written
   * - off
     - on
     - byte inverted, then written
     - byte written
   * - on
     - on
     - byte inverted, then written
     - byte masked if it has five or more ones as sent, else written

MWR16 merges the unmasked bytes into the stored sector. WR16 honours the same mask. A masked byte
keeps its stored value. MWR16 always reads DMI as a mask, with the combined rule when write DBI is
on, even if DM is off in MR3.

Every WR16 and MWR16 makes its sector dirty, even with every byte masked. A WR16 or MWR16 must not
bring its data before the data of an earlier RD16 (JESD209-5 read-to-write spacing). The device does
not check this.

Stall
-----

A RD16, WR16 or MWR16 whose row is still waiting for a way, or whose sector has not yet arrived from
the emulator, raises ``stall_req``. ``stall_req`` changes only at CK boundaries, that is in cycles with
an even distance from the stalled command's cycle 0, and it is high for at least one CK. For a
stalled command it rises in cycle 4.

The host pauses P = 2 core cycles after ``stall_req`` rises and resumes P cycles after it falls.
Commands and write data in the P cycles after the rise are taken normally. The core freezes its
host timeline on ``stall_req`` delayed by P: latencies, write-data capture, the read serializer and
the bank timers do not advance in frozen cycles, and ``phy_rd_valid`` is 0 in them. Every latency and
timing rule in this note is counted in unfrozen cycles.

``stall_req`` falls once the sector of every stalled access is valid or held (Row cache), or its row
has been dropped. With 2 ways per bank it stays high after that until the miss-queue entries kept
for dropped rows (Row cache) are free.
The stalled access keeps its place in the host timeline, so its data and the data of every later
command keep their order and their latency. Reads that had already reached their macro access before
the freeze complete into a two-burst read buffer and wait there. Fills and evicts go on during a
freeze.

Row cache
---------

Each bank keeps WAYS resident rows (4 in this build). ACT of a resident row is a hit. ACT of any other
row is a miss: a way is allocated if a miss-queue entry and an unpinned way are free, and the least
recently used unpinned way is the victim. A way is pinned while it holds its bank's open row, while
a fill or evict of it is outstanding, or while a host access to it is still under way. A miss that
finds no free entry or no unpinned way waits in its bank's pending register and is allocated by a
retry lookup later.

Every RD16, WR16 or MWR16 is done on the way that its own row was given, whatever the host sends
afterwards. Accesses to a pending row stall, and an access decided while its row waits for a way
takes the way when that row is allocated.

A precharge of a bank (PRE, PRE all banks, or AP) closes its row. An ACT to an open bank closes the
open row first. A RD16, WR16 or MWR16 to a closed bank is ignored and logged as a state violation.
An ACT or REF of a bank whose auto precharge still waits for its precharge point cancels that
precharge, so the new row stays open.

A way becomes the most recently used of its bank when an ACT hits it or a miss is allocated to it. A
host access pins its way from its command until its macro access, and a lookup (an ACT's lookup is in
cycle 2 of its ACT-2) sees the way pinned up to two cycles after the macro access and free from the
third cycle after it. Without a freeze
the macro access is a read's slot, RL - 6 cycles after its command, or WL + 5 cycles after a write,
or three cycles later for the write-back of a WR16 or MWR16 with any byte masked. A slot collision
can delay a write by one cycle and a write-back by two, so a lookup three or four cycles after those
times may see the way pinned or free, and one from five cycles after sees it free. A stalled read
reaches its macro when it is issued again after its sector arrives. A write whose last data beat
has arrived reaches its macro in frozen cycles too, so its way can be free before the freeze ends.

With 2 ways per bank, accesses whose macro access a freeze holds can pin both ways of a bank, so a
stalled access of a row that waits for a way is served from a held sector apart from the ways. There
are six held sectors. Each stalled RD16, WR16 or MWR16 of a waiting row takes one for its sector as
soon as one is free, or shares the one that its sector already has. While every way of the bank is
pinned and a miss-queue entry is free, the core sends a FILL_REQ of the waiting row, with no EVICT
before it, for the held sectors that have not been asked for yet, and keeps their sectors from its
FILL_DATA frame. Once its sector is held a stalled access goes ahead. An access of a held sector
still raises ``stall_req``, for the shortest stall, while its row waits or its way's fill has not yet
brought that sector.

Every RD16, WR16 or MWR16 of a held sector of that row is done on the held sector, until the sector
is written into a way. A read takes the held data three cycles after its macro slot, and a write
merges into it in its slot. When the row gets a way, held sectors without data are given up, and
once that way has been filled by the FILL_REQ that follows, each held sector is written into it,
dirty if a write was done on it. The way stays pinned until then. Every FILL_DATA frame counts in
counter 9. With 3 to 5 ways a freeze always leaves a way that the retry lookup can take, and no sector
is held.

A row dropped while it waits keeps the held sectors on which a write was done, so those writes
stand, and gives up the others. It is given a way of its own bank without being opened, also while
another row waits there, and is then filled and written as above. The way is the least recently used
one that no fill, evict or host access pins and that has not held the bank's open row in that cycle
or the two before. The row needs a free miss-queue entry beyond the kept ones (below), or any free
entry once dropped rows keep four or more held sectors, and it is given its way in a core cycle in
which no ACT-1 or ACT-2 of any bank and no other command of its bank is decoded, and which does not
follow a lookup of its bank. Each command is decoded in one core cycle, so every CK leaves a cycle
for it. Of several such rows the one with the most held sectors goes first. A resident row can thus
be replaced with no command to its bank, and its next ACT is a miss. An ACT of the dropped row
before it has a way finds its held sectors again.

Miss-queue entries are kept for dropped rows. The held sectors that dropped rows keep are counted
with the held sectors of waiting rows on which a write was done or is stalled, and each one above
three keeps one entry, up to three. An ACT, a retry lookup or a FILL_REQ for held sectors takes an
entry only while more entries than that are free, so such a miss can wait for a way although an
entry is free.

PRE and PRE all banks also drop the pending row of an open bank, and an ACT to a bank drops the row
that waits there for a way. The stall of every access waiting on a dropped row is released, a read
among them returns zeros, and a write is dropped. AP does not drop a pending row, because its access
waits for that row, and a later PRE finds the bank closed and leaves the row waiting. Once the row
has a way and the access is done, the bank stays closed. For the state rule
a bank is closed from the command that carries AP, and an ACT or REF before its precharge point
breaks tRP.

A victim with any dirty sector is sent whole in an EVICT frame before the new row's FILL_REQ. Its data
stay in the macro until the EVICT frame has been accepted, and only then can fill data arrive. Each
fill sector makes its sector valid, and the first stalled access to it can then go ahead.

Link
----

Both link directions carry frames of 128-bit beats with valid and ready. A beat passes in a
``ck_link`` cycle with valid and ready both high. The first beat of a frame is its header.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - [3:0]
     - opcode: 1 FILL_REQ, 2 EVICT, 3 FILL_DATA, 4 ABORT
   * - [11:4]
     - sequence number
   * - [15:12]
     - bank
   * - [33:16]
     - row
   * - [127:34]
     - zero

EVICT and FILL_DATA frames have 128 data beats after the header, sector 0 first and the low 128 bits
of a sector first. FILL_REQ and ABORT are a header alone.

- The core sends FILL_REQ and EVICT in miss order. A FILL_REQ's sequence number comes from a counter
  in the link domain that advances with every FILL_REQ. A frame counts as sent only when its last beat
  has passed.
- The emulator answers every FILL_REQ with a FILL_DATA frame in request order, echoing the sequence
  number, bank and row. It must do so whatever ``stall_req`` does: with 2 ways per bank a stall can
  wait for fills of any bank (Row cache).
- A header that is not FILL_DATA, or whose sequence number is not that of the oldest FILL_REQ still
  outstanding, is dropped and counted. A dropped FILL_DATA header takes its 128 data beats with it.
- Fill beats for sectors that are already valid are dropped.
- ABORT follows a frame that the core had to cut short. The cut frame is first padded to its full
  length with zero beats.

``rst_link_n`` resets both ends of the link, so after a link reset both ends start at a header.

Sequence numbers and repeats:

- An EVICT carries the sequence number of the FILL_REQ that follows it. An ABORT carries the number
  of the next FILL_REQ (0 after a link reset), with bank and row zero.
- The core counts an EVICT as delivered only once the FILL_REQ behind it has been accepted. After a
  link reset it sends the EVICT again otherwise, because a reset on the edge where the last beat
  passes leaves the two ends unsure of that beat. The emulator must accept a repeated EVICT and keep a
  complete EVICT across a link reset, and it applies an EVICT only when the next header is not ABORT.
- A FILL_REQ header already offered when the core resets is kept on the link until it is accepted.
  Its answer is then stale and dropped.
- An EVICT that completes within about three ``ck_link`` cycles after ``rst_core_n`` falls is not
  followed by ABORT, unless a link reset comes before the link side has finished with the core reset
  (Resets).
- Late answers are recognised as stale while fewer than 256 FILL_REQs separate them from their
  request. Headers dropped while the core is in reset are not counted.
- ``lnk_rx_ready`` is high while the rx FIFO holds 61 beats or fewer. During a core reset it stays high
  only to drain a frame already begun.

Resets
------

Each reset can be asserted alone, at any time, and must stay low for at least its minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - effect
   * - ``rst_core_n``
     - 100 ns
     - directory, sector state, miss queue, timers, log and counters are cleared, mode registers and
       parameters return to their reset values; the row contents are lost
   * - ``rst_link_n``
     - 40 ns
     - both link FIFOs are flushed and the sequence numbers restart at 0; the core keeps its
       directory and replays every miss in flight
   * - ``rst_reg_n``
     - 160 ns
     - the register access in flight ends without ``reg_ack``

After a core reset the link side, which keeps its framers, beat counters and sequence counter, pads a
tx frame in progress and sends ABORT, drops the rest of an rx frame in flight and forgets the
outstanding sequence numbers, so that late FILL_DATA frames are dropped. New misses are held in their
banks' pending registers until the link side reports that this is done.

A link reset that comes while the core is in reset, or after a core reset before the link side has
finished with it (its framers idle, the ABORT accepted and the link open again, which the core side
sees a few cycles later), makes ABORT the first frame that the core sends, so a padded EVICT is always
followed by ABORT whatever resets come between. Such an ABORT also comes when no EVICT was cut
(after power-up, which asserts both resets, or after a link reset that overlaps a core reset), and a
second ABORT can follow the first in that window. The emulator ignores an ABORT while it holds no
complete EVICT, and drops a complete EVICT that it holds from before the core reset. A link reset
while the core is running sends no ABORT.

After a link reset the core replays every miss whose fill is incomplete: its EVICT again if that frame
had not been accepted, then a FILL_REQ with a new sequence number. New misses are held in their
banks' pending registers while the link is down, after a link reset as after a core reset.

A register access under way when the core resets is either acknowledged before the reset takes
hold, and then undone by it, or performed after the reset and acknowledged within seven ``ck_reg``
cycles after ``rst_core_n`` rises. After a register-port reset a write whose request had already
reached the core is performed, and the controller reads the register back to learn the outcome.
Reads have no side effects.

No port accepts a transfer while the logic behind it is in reset: the CA pins are ignored,
``lnk_rx_ready``, ``lnk_tx_valid`` and ``reg_ack`` are 0. Commands are taken from the third
``ck_core`` cycle after ``rst_core_n`` rises, and ignored in the two before it.

Register port
-------------

An access is a four-phase handshake on ``ck_reg``. The controller raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the core raises ``reg_ack`` (with ``reg_rdata``
for a read), the controller drops ``reg_req``, and the core drops ``reg_ack``. ``reg_addr`` is a byte
address of which bits [1:0] are ignored. An unmapped address reads 0 and ignores writes. For a
write, ``reg_rdata`` carries the register's old value. An access takes three ``ck_reg`` cycles from
the edge that samples ``reg_req`` high to ``reg_ack`` (four when the controller drops ``reg_req`` in
the cycle ``reg_ack`` rises and raises the next request in the cycle ``reg_ack`` falls), and up to
seven after a reset of either side. A request that is still high when a register-port reset ends is
a new access.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x0000
     - ID
     - RO
     - 0x4C4D4D05
     - block identity and revision (Revisions below)
   * - 0x0004
     - WAYS
     - RO
     - 4
     - ways per bank of the build
   * - 0x0010
     - T_RCD
     - RW
     - 22
     - ACT to RD or WR
   * - 0x0014
     - T_RP
     - RW
     - 22
     - PRE to ACT or REF
   * - 0x0018
     - T_RAS
     - RW
     - 51
     - ACT to PRE
   * - 0x001C
     - T_RC
     - RW
     - 72
     - ACT to ACT, same bank
   * - 0x0020
     - T_RRD
     - RW
     - 6
     - ACT to ACT, other bank
   * - 0x0024
     - T_FAW
     - RW
     - 24
     - window holding at most four ACTs
   * - 0x0028
     - T_CCD_L
     - RW
     - 8
     - column to column, same bank group
   * - 0x002C
     - T_CCD_S
     - RW
     - 4
     - column to column, other bank group
   * - 0x0030
     - T_WTR_L
     - RW
     - 12
     - end of write data to RD, same bank group
   * - 0x0034
     - T_WTR_S
     - RW
     - 8
     - end of write data to RD, other bank group
   * - 0x0038
     - T_CCDMW
     - RW
     - 32
     - MWR16 to MWR16, same bank
   * - 0x003C
     - T_RTP
     - RW
     - 9
     - RD to PRE
   * - 0x0040
     - T_WR
     - RW
     - 41
     - end of write data to PRE
   * - 0x0044
     - T_RFC
     - RW
     - 336
     - REF to any command of the refreshed banks
   * - 0x0048
     - T_REFI
     - RW
     - 4680
     - longest interval between refreshes of a bank
   * - 0x0080 + 4 MA
     - MR0 to MR3
     - RW (MR0 RO)
     - as above
     - mode registers, the same ones that MRW and MRR reach
   * - 0x0100
     - VIOL_STATUS
     - RW1C
     - 0
     - one sticky bit per rule
   * - 0x0104
     - VIOL_COUNT
     - RW
     - 0
     - violating commands, saturating at 0xFFFF, cleared by a write with bit 31 set
   * - 0x0108
     - VIOL_FIRST
     - RW
     - 0
     - first violation since clearing: bit 31 valid, [11:8] rule, [3:0] bank, cleared by a write
       with bit 31 set
   * - 0x0200 + 4 n
     - COUNT n
     - RW
     - 0
     - 32-bit event counter n, saturating at 0xFFFFFFFF; a write loads it

Timing parameters are 16 bits wide and count core cycles of the host timeline. The end of write data
is cycle WL + 4 of the write.

.. list-table::
   :header-rows: 1

   * - bit
     - rule
     - bit
     - rule
   * - 0
     - tRCD
     - 8
     - tWTR_L
   * - 1
     - tRP
     - 9
     - tWTR_S
   * - 2
     - tRAS
     - 10
     - tCCDMW
   * - 3
     - tRC
     - 11
     - tRTP
   * - 4
     - tRRD
     - 12
     - tWR
   * - 5
     - tFAW
     - 13
     - tRFC
   * - 6
     - tCCD_L
     - 14
     - tREFI
   * - 7
     - tCCD_S
     - 15
     - bank state

A command that breaks a rule is logged and executed as if the rule had been met. A parameter of 0
turns its rule off. The rules of an ACT count from its ACT-2. A rule judges a command by the
parameter in force at the earlier event of the pair, which is the earlier command, the write command
for tWR and tWTR (the last write to the bank, or to the bank group for tWTR), and the REF or the
last overdue entry for tREFI.

The state rule is broken by a RD16, WR16, MWR16 or PRE to a closed bank, an ACT to an open bank, a
REF to an open bank, and an all-bank REF while a bank is open. PRE all banks never breaks it. A REF
to an open bank leaves it open.

tRAS, tRTP and tWR are checked at a PRE of an open bank (every open bank for PRE all banks). AP
precharges once tRAS, tRTP and tWR are all met, and tRP runs from there. The AP of a write
precharges no earlier than the end of its write data, also with tWR 0. A PRE of a closed bank
starts no tRP. tRRD is measured from the last ACT to any other bank. tCCD and tWTR apply to every
column command, whatever the bank state.

tREFI is checked from a bank's first REF, and a REF exactly tREFI after the last is on time. An
overdue bank is logged again every tREFI until it is refreshed. Overdue banks are logged one per
cycle, lowest bank first, in cycles without a command entry, and a bank that falls overdue again
before its entry is logged gets one entry, so no entry is lost while tREFI is at least 64. Overdue
refreshes count in VIOL_COUNT and in counter 11 like violating commands. A REF made while tREFI is 0
starts no check.

VIOL_FIRST holds the lowest-numbered rule that the first violating command broke, and for an
all-bank command the lowest bank that broke it. A clearing write in the same cycle as a new entry is
applied first, so the entry is kept.

.. list-table::
   :header-rows: 1

   * - n
     - counts
     - n
     - counts
   * - 0
     - ACT
     - 7
     - misses
   * - 1
     - RD16
     - 8
     - EVICT frames whose last beat passed, repeats after a link reset included, and not an EVICT
       padded after a core reset
   * - 2
     - WR16
     - 9
     - fills completed
   * - 3
     - MWR16
     - 10
     - cycles with ``stall_req`` high
   * - 4
     - PRE
     - 11
     - violating commands
   * - 5
     - REF
     - 12
     - unsupported commands
   * - 6
     - hits
     - 13
     - dropped link headers

Counters 0 to 5 count every such command received, whatever the bank state.

A counter that is at 0xFFFFFFFF stays there on further events, so a counter at 0xFFFFFFFE that sees two
events reads 0xFFFFFFFF. A write loads any value, also into a saturated counter, and counting goes on
from there. A write to COUNT n in the core cycle in which its event counts wins, and that event is
lost, at 0xFFFFFFFF as below it.

Revisions
---------

ID tells the revisions apart. Revisions 01 to 03 differ only as the table shows, and their ports,
timing, resets and other registers are the same. Revision 04 keeps the register map of revision 03
and changes what is seen at the ports and in the violation log as listed below the table.

.. list-table::
   :header-rows: 1

   * - revision
     - ID
     - release
     - an event at a count of 0xFFFFFFFF
     - a write to VIOL_COUNT or VIOL_FIRST
   * - 01
     - 0x4C4D4D01
     - 1.2
     - wraps the count to 0
     - clears it
   * - 02
     - 0x4C4D4D02
     - 1.3, 2.0
     - leaves the count at 0xFFFFFFFF
     - clears it
   * - 03
     - 0x4C4D4D03
     - 2.1
     - leaves the count at 0xFFFFFFFF
     - clears it only with bit 31 set, and leaves it unchanged with bit 31 clear
   * - 04
     - 0x4C4D4D04
     - 3.0
     - leaves the count at 0xFFFFFFFF
     - clears it only with bit 31 set, and leaves it unchanged with bit 31 clear
   * - 05
     - 0x4C4D4D05
     - 3.1
     - leaves the count at 0xFFFFFFFF
     - clears it only with bit 31 set, and leaves it unchanged with bit 31 clear
   * - 06
     - 0x4C4D4D06
     - 3.2
     - leaves the count at 0xFFFFFFFF
     - clears it only with bit 31 set, and leaves it unchanged with bit 31 clear

From revision 03, a saved VIOL_COUNT written back (its bit 31 is always clear) leaves the count as it
is. A saved VIOL_FIRST that holds an entry has bit 31, its valid bit, set, so writing it back still
clears it. VIOL_STATUS stays RW1C in every revision, and a clearing write in the cycle of a new
log entry is still applied first, so the entry is kept.

Release 1.3 made revision 02 as an ECO on the routed layout of release 1.2. Release 2.0 is a new
layout of revision 02 in the same outline, with the same ports, pins and pin order; it reads the same
ID, because nothing seen at the ports or registers changes. Release 2.1 makes revision 03 as a
metal-only change of release 2.0, in spare cells. Release 3.0 is a new layout of revision 04 in
release 2.0's outline, with the same ports, pins and pin order.

Revision 04 behaves as this note says in the following cases, where revision 03 did not:

- A RD16, WR16 or MWR16 to a row that waited for a way is done on that row whatever the host sends
  afterwards, or released if the row is dropped, and its AP closes the bank after it.
- A padded EVICT is followed by ABORT whatever resets come between, and a link reset in the core
  reset window is followed by ABORT.
- A RD16 whose first data beat is due at least 8 cycles after the last data beat of an earlier WR16
  or MWR16 to its sector returns the written bytes, whatever tWTR is. At RL 8 that is every RD16 in
  or after the cycle of the write's last data beat.
- A RL or WL lowered while accesses are in flight leaves each of them its own latency and data.
- A retry lookup made as a fill of its bank completes takes the way just filled when that way is the
  least recently used unpinned one, and evicts no other row.
- A PRE and an ACT that follow an access within its latency leave the access on its own row.
- tWR, tWTR and the tRP of a waiting auto precharge are not checked while their parameter is 0.
- A RD16 whose slot falls while a later write of another sector waits for its macro write returns
  its own sector's bytes.
- An ACT-1 taken in the two cycles after ``stall_req`` rises, to the bank whose pending row a
  stalled access waits on, lets that row be allocated, and its ACT-2 follows the freeze.
- With 3 ways per bank, writes that pin every way of a bank no longer hold a stalled miss in that
  bank, because a write whose data have arrived reaches its macro during the freeze.

Revision 05 differs from revision 04 only with 2 ways per bank. There a stalled access of a row that
waits for a way, in a bank whose ways are pinned by accesses that the freeze holds, is served from a
held sector (Row cache), where revision 04 hung with ``stall_req`` high. Reads return the row's data,
writes are kept, and the row takes an extra FILL_REQ. With 3 to 5 ways revision 05 reads its own ID
and is otherwise seen at the ports and registers exactly as revision 04.

Revision 06 differs from revision 05 only with 2 ways per bank. There rows of one bank that are each
dropped with written held sectors while the next row waits can no longer take all six held sectors,
where revision 05 hung with ``stall_req`` high. A dropped row keeps only the held sectors that a write
changed and is given a way also while another row of its bank waits, so a resident row can miss at
its next ACT with no command of its bank in between. A miss can wait for a way while miss-queue
entries kept for dropped rows are free, and a stall lasts until those entries are free (Stall, Row
cache). With 3 to 5 ways revision 06 reads its own ID and is otherwise seen at the ports and
registers exactly as revision 05.

Revision 04 relies on the host keeping bursts apart on the DQ bus (Reads), as every revision's
host must.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - host read or write against a fill of the same sector
     - the access stalls until the fill has written the sector, then reads or overwrites it
   * - host access against an evict of the same row
     - the access is done on its row before the way is read out for the EVICT or refilled
   * - ACT to a row whose fill is still in flight
     - a hit; accesses to sectors not yet filled stall
   * - ACT to a row whose evict is still in flight
     - a miss; the row is fetched again after the EVICT frame, which the emulator has taken in order
   * - several banks waiting for a miss-queue entry or a way
     - served in any order
   * - retry lookup of a pending row against a PRE, PRE all banks or ACT of its bank that drops it
     - either comes first: the row is allocated, its FILL_REQ sent and its accesses done on it, and
       then closed or replaced, or it is dropped with its accesses released and no FILL_REQ (with 2
       ways, one for its held sectors may have gone)
   * - retry lookup against an ACT lookup in the same cycle
     - the ACT lookup goes first. A retry may allocate a bank's pending row between that bank's ACT-1
       and ACT-2, also during a freeze, and the ACT-2 lookup then finds that row resident
   * - host write of a held sector against the write of that sector into its way
     - the held sector is written into the way in a cycle without a host write, so the write is in
       the way's copy either way
   * - a dropped row given a way against an ACT of its bank
     - either comes first: the ACT-2 lookup finds the row that the dropped row replaced a miss, or the
       dropped row takes a way that the ACT left. Neither happens in the core cycle in which an
       ACT-1 or ACT-2 is decoded, nor in the cycle after a lookup of that bank
   * - access of a held sector against a PRE or ACT that drops its row
     - accesses still under way are released as for any dropped row, and writes already done on the
       held sector stand
   * - two register accesses
     - cannot overlap: the handshake allows one at a time
   * - register write against an MRW to the same mode register in the same core cycle
     - the MRW value stands
   * - register write to COUNT n against an event of counter n in the same core cycle
     - the written value stands and the event is not counted
   * - two WR16 or MWR16 of one sector
     - they take effect in the order of their data
   * - host read of a sector against an earlier WR16 or MWR16 of it
     - the read returns the write's bytes when its first data beat is due at least 8 cycles after
       the write's last data beat (r + RL >= w + WL + 11 for commands in cycles r and w, each with
       its own latency); closer than that, the order of the two is free
   * - a reset against a transfer in flight
     - as in the reset section
