================================
Madrona-NLC: ports and registers
================================

This is what the chip sees of ``nlc``. The arithmetic behind the registers is
in the plan. Every figure here is the one that the testbench checks.

Ports
=====

========================= ===== ====== ========= ===============================================
port                      dir   width  clock     function
========================= ===== ====== ========= ===============================================
clk_core                  in    1                1,100 MHz datapath clock
clk_cfg                   in    1                550 MHz register clock, edge-aligned with clk_core
adc_data                  in    112    clk_core  eight 14-bit samples, sample i in bits 14i+13:14i,
                                                 sample 0 first in time
adc_valid                 in    1      clk_core  a beat is offered
adc_ready                 out   1      clk_core  high whenever the core is out of reset
coef_data                 out   36     clk_core  {c3[17:0], c2[17:0]}, two's complement
coef_valid                out   1      clk_core  a new coefficient pair is offered
coef_ready                in    1      clk_core  the corrector takes it
s_axi_awaddr              in    12     clk_cfg   AXI4-Lite write address (byte address)
s_axi_awvalid             in    1      clk_cfg
s_axi_awready             out   1      clk_cfg
s_axi_wdata               in    32     clk_cfg
s_axi_wstrb               in    4      clk_cfg
s_axi_wvalid              in    1      clk_cfg
s_axi_wready              out   1      clk_cfg
s_axi_bresp               out   2      clk_cfg   OKAY (00) or SLVERR (10)
s_axi_bvalid              out   1      clk_cfg
s_axi_bready              in    1      clk_cfg
s_axi_araddr              in    12     clk_cfg
s_axi_arvalid             in    1      clk_cfg
s_axi_arready             out   1      clk_cfg
s_axi_rdata               out   32     clk_cfg
s_axi_rresp               out   2      clk_cfg   OKAY (00) or SLVERR (10)
s_axi_rvalid              out   1      clk_cfg
s_axi_rready              in    1      clk_cfg
irq                       out   1      clk_cfg   high while any enabled IRQ_STATUS bit is set
rst_core_n                in    1      async     core domain reset, active low
rst_cfg_n                 in    1      async     register domain reset, active low
test_mode                 in    1      static    1 selects clk_scan on both clock roots
scan_en                   in    1      clk_scan  1 shifts the chains
scan_in                   in    16     clk_scan  chain inputs
scan_out                  out   16     clk_scan  chain outputs, low while scan_en is low
clk_scan                  in    1                100 MHz shift clock
========================= ===== ====== ========= ===============================================

Sample and coefficient ports
----------------------------

Both are valid/ready. A transfer happens at a clk_core edge where valid and
ready are both high. adc_ready is low while the core domain is in reset and
rises at the first edge after the internal reset releases. The source must not
rely on back-pressure: beats offered while no buffer is free are taken and
discarded. A buffer is freed no earlier than 10,700 cycles after its last beat
and 10,752 cycles after the previous buffer was freed, and no later than
12,300 cycles after the later of the two. The exact cycle is free.

coef_valid rises with a new {c3, c2} and stays high, with coef_data stable,
until the edge at which coef_ready is high. coef_data keeps its value after
the transfer. A result that arrives while coef_valid is still high is dropped
and counted, and c2 and c3 do not change. A result is dropped if coef_valid
is high in the cycle it is decided, even when coef_ready takes the previous
result in that same cycle.

AXI4-Lite port
--------------

The port serves one access at a time. The write address and write data must
both be valid before the port takes them, and it raises awready and wready
together for one cycle. If a write and a read are both waiting in the same
cycle, the write is served first, so the read returns the written value. A
response is held until bready or rready is seen. Accesses to an address that
no register decodes complete with SLVERR, reads returning 0. Address bits 1:0
are ignored. A write to a read-only register completes with OKAY and has no
effect. Byte strobes act on every read-write register. A window write needs all four strobes, and one
with any strobe low completes with SLVERR and no effect.

Registers
=========

Addresses are byte offsets. Reset values are those after rst_cfg_n, except
where a register lives in the core domain (marked core), which rst_core_n
resets. Registers and fields without a stated reset value reset to 0. Unused
bits read as 0 and ignore writes. A read of COMMIT commits nothing.

========= ============== ====== ==========================================================
offset    name           access contents
========= ============== ====== ==========================================================
0x000     CTRL           RW     see below
0x004     COMMIT         WO     bit 0 = 1 with wstrb[0] set copies the staged map, FOLD and XSHIFT into the
                                active set; reads as 0
0x008     STATUS         RO     see below
0x00C     IRQ_STATUS     W1C    bit 0 UPDATE, 1 REJECT, 2 DROP, 3 ABORT; a clearing write needs
                                wstrb[0]
0x010     IRQ_ENABLE     RW     bits 3:0, one for each IRQ_STATUS bit; reset 0
0x014     RECORD_COUNT   RO     core; records that reached the solver, 16 bits, wraps
0x018     ABORT_COUNT    RO     core; aborted fills, 16 bits, saturates at 65,535
0x01C     DROP_COUNT     RO     core; results dropped at a busy port, 16 bits, saturates
0x020     COEF2          RO     core; c2, sign-extended to 32 bits
0x024     COEF3          RO     core; c3, sign-extended to 32 bits
0x028     ERR2           RO     core; e2 of the last record that passed every test,
                                loaded or dropped at the port, sign-extended
0x02C     ERR3           RO     core; e3 of that record, sign-extended
0x030     REC_START      RO     core; beats accepted since the core reset before the last
                                solved record's first beat, 24 bits, wrapping
0x040     SUM_A_LO       RO     core; bits 31:0 of the last record's total A
0x044     SUM_A_HI       RO     core; bits 39:32 of A, sign-extended to 32 bits
0x048     SUM_C_LO/HI    RO     core; total C, at 0x048 and 0x04C
0x050     SUM_B_LO/HI    RO     core; total B, at 0x050 and 0x054
0x058     SUM_D_LO/HI    RO     core; total D, at 0x058 and 0x05C
0x060     SUM_E_LO/HI    RO     core; total E, at 0x060 and 0x064
0x068     SUM_IB_LO/HI   RO     core; total IB, at 0x068 and 0x06C
0x070     SUM_ID_LO/HI   RO     core; total ID, at 0x070 and 0x074
0x078     SUM_IE_LO/HI   RO     core; total IE, at 0x078 and 0x07C
0x100     MAP0 .. MAP7   RW     staged bin map; bit j of MAPi selects bin 32 i + j; reset 0
0x120     ACTIVE0 .. 7   RO     active bin map, same layout; reset 0
0x800     WINDOW         RW     256 words at 0x800 to 0xBFC; word i = {w[2i+1], w[2i]};
                                not reset
========= ============== ====== ==========================================================

CTRL
----

===== ========= ====== =========================================================
bits  field     reset  function
===== ========= ====== =========================================================
0     ENABLE    0      1 lets capture start records; 0 lets records in flight finish
1     FOLD      0      staged; 1 merges each run of adjacent selected bins into one entry
7:4   XSHIFT    0      staged; product scaling s, products are divided by 2^s
11:8  STEP_K    4      loop step k, the update is e / 2^k; a write below 2 stores 2;
                       read once per record, when its solve starts
15:12 COND_M    8      conditioning test det x 2^m >= A x C; read once per record,
                       when its solve starts
===== ========= ====== =========================================================

A CTRL write takes effect at the clk_cfg edge that takes it, and ENABLE
applies from the beat accepted at that edge.
CTRL reads back FOLD and XSHIFT as staged. ACTIVE0 to ACTIVE7 and bits 1 and
7:4 of STATUS show the active copies.

STATUS
------

====== ================ ==============================================================
bits   field            function
====== ================ ==============================================================
0      BUSY             core; a record is being captured, queued, transformed,
                        accumulated or solved
1      ACTIVE_FOLD      the active FOLD
7:4    ACTIVE_XSHIFT    the active XSHIFT
8      ZERO             core; the last solved record had no entries
9      SATURATED        core; an entry sum of the last solved record saturated
10     ILL              core; the last solved record failed the conditioning test
11     STALE            core; the last solved record began before a COMMIT
12     ENTRY_OVERFLOW   core; the last solved record's map had more than 128 entries
13     UPDATED          core; the last solved record updated c2 and c3
23:16  ENTRY_COUNT      core; entries of the last solved record, 0 to 128
====== ================ ==============================================================

Bits 13 to 8, ENTRY_COUNT, REC_START, ERR2, ERR3 and the SUM registers change
together when a record leaves the solver. RECORD_COUNT counts at entry to the
solver. STALE is judged with the commit state as it stands when the record
leaves.
A record that is dropped at the port has UPDATED clear and none of the
rejection flags set.

Interrupts
----------

UPDATE is set when a result is loaded into the coefficient port, REJECT when a
solved record is rejected (ZERO, SATURATED, ILL or STALE), DROP when a result
that passed is dropped at a busy port, and ABORT when a fill is aborted. Every
record that leaves the solver sets exactly one of UPDATE, REJECT and DROP. A
write of 1 clears a bit. A clearing write acts at the clk_cfg edge that takes
its address and data, and if an event sets the bit at that edge, the bit stays
set. irq is the OR of the enabled bits, from a register, and changes at the
same edge as the bits.

Where requests meet
===================

=========================================== ===================================================
case                                        outcome
=========================================== ===================================================
window write while records are in flight    the word changes between two reads of the basis
                                            unit; which samples of the frames in flight use
                                            it is free, so software writes the window and
                                            then commits, which rejects those records
window access and a basis read in one cycle the basis read goes first, and the access
                                            waits. A window access is answered within
                                            four clk_cfg cycles of its handshake.
map or FOLD write while records are in      no effect on them until COMMIT
flight
COMMIT within four cycles of a record's     the record may or may not be STALE
first beat
COMMIT during a fill                        the fill restarts at the next beat while
                                            ENABLE is set, no abort is counted
two COMMITs during one record               the same as one
new result while coef_valid is high         dropped, counted, c2 and c3 unchanged
event and W1C write on one IRQ bit          the bit stays set
write and read waiting in one cycle         write first
rst_core_n during a fill or transform       every record in flight is abandoned; no result
rst_core_n during a window access           an access that the core has not performed when
                                            its reset asserts completes with SLVERR, reads
                                            returning 0, and has no effect; one that it has
                                            performed completes with OKAY
rst_cfg_n during an AXI access              the access is abandoned without a response
rst_cfg_n while a window write is offered   abandoned without a response; the word may or
or in progress                              may not be written
rst_cfg_n while records are in flight       counts as a COMMIT; they end as STALE
=========================================== ===================================================
