Clock and reset plan
====================

Three clocks come from outside: the 25 MHz board oscillator, the PHY's
receive clock and the timing endpoint's 125 MHz clock. The core PLL turns the
oscillator into the datapath, selector and transmit clocks, so the image keeps
running when the timing reference is lost. Each link has its own PLL at the
corner next to its bank, which takes tx_clk as its reference and makes the
250 MHz edge clock for that bank's ODDRX2F serializers. A CLKDIVF halves the
edge clock into the link's 125 MHz system clock.

Clocks
------

==========  =====  ===============================================  =================
Clock       MHz    Source                                           LPF target
==========  =====  ===============================================  =================
clk25       25     board oscillator on LLC_GPLL0T_IN (W2)           port clk25
rx_clk      125    PHY receive clock on PCLKT0_0 (A12)              port rgmii_rxc
tim_clk     125    timing endpoint, LVDS on PCLKT6_1 (H3)           port tim_clk
tx_clk      125    core PLL CLKOP                                   net tx_clk
dp_clk      93.75  core PLL CLKOS                                   net dp_clk
sel_clk     75     core PLL CLKOS2                                  net sel_clk
eclk_left   250    left link PLL CLKOP through bank 7 ECLKSYNCB     net eclk_left
sclk_left   125    CLKDIVF of eclk_left                             net sclk_left
eclk_right  250    right link PLL CLKOP through bank 2 ECLKSYNCB    net eclk_right
sclk_right  125    CLKDIVF of eclk_right                            net sclk_right
==========  =====  ===============================================  =================

The FREQUENCY NET statements name top-level nets, so the top level must carry
nets with these names: tx_clk, dp_clk and sel_clk on the core PLL
outputs, eclk_left and eclk_right on the ECLKSYNCB outputs, and sclk_left and
sclk_right on the CLKDIVF outputs. nextpnr only warns when a FREQUENCY NET
names a net that does not exist and then leaves the clock unconstrained.
``check_constraints.py --nextpnr-log`` turns that warning into a failure.

All crossings between these clocks are treated as asynchronous, even between
the core PLL's outputs, because nextpnr does not time paths between clocks.

Core PLL
--------

=================  ===================================================
Setting            Value
=================  ===================================================
Site               lower-left corner, nextpnr bel X2/Y94/EHXPLL_LL
Reference          clk25 over the pin's dedicated path to CLKI
CLKI_DIV           1 (phase detector at 25 MHz)
FEEDBK_PATH        INT_OP, CLKFB tied to CLKINTFB
CLKFB_DIV          5
CLKOP_DIV          6, tx_clk = 125 MHz
CLKOS_DIV          8, dp_clk = 93.75 MHz
CLKOS2_DIV         10, sel_clk = 75 MHz
CLKOS3             disabled
VCO                750 MHz
CPHASE, FPHASE     DIV - 1 and 0 on every output
RST                tied low
LOCK               core_lock, STATUS bit 0
=================  ===================================================

With feedback taken from CLKOP, CLKOP = 25 MHz x 5 / 1 = 125 MHz and the VCO
runs at 125 MHz x 6 = 750 MHz, which gives 750 / 8 = 93.75 MHz and 750 / 10 =
75 MHz on the secondary outputs. Putting tx_clk on CLKOP lets the feedback
divider be a whole number with CLKI_DIV = 1, so the phase detector runs at the
full 25 MHz.

The feedback is internal. With FEEDBK_PATH=CLKOP, nextpnr routed the feedback
from CLKOP back to CLKFB through general routing wires, which would add jitter
and a placement-dependent delay to the loop. No interface is synchronous to
clk25, so the phase compensation that external feedback gives is not needed.
CPHASE = DIV - 1 with FPHASE = 0 is the value commonly written for zero phase
shift. ecppll writes other CPHASE values (2 for a divider of 6). No crossing
depends on the phase between the core outputs, so this choice affects no
function, and neither value has been tried on hardware.

ecppll (Trellis 1.4) did not find these settings. For 125, 93.75 and 75 MHz it
fits the first output only and proposes a 625 MHz VCO with 104.167 and
78.125 MHz on the others. The settings above were therefore worked out by
hand and then checked by nextpnr's own derivation: with the three FREQUENCY
NET statements of the core outputs removed, nextpnr 0.11.1 derives 125.0,
93.8 and 75.0 MHz from clk25. nextpnr reports a VCO outside 400 to 800 MHz
only as an information line and goes on (a planted divider of 3 gave "Derived
VCO frequency 375.1 MHz ... out of legal range"), so the log check fails on
that line, and also on "Overriding derived constraint", which nextpnr prints
when an LPF frequency disagrees with the PLL settings.

Link PLLs and edge clocks
-------------------------

=================  =========================================  =========================================
Setting            Left (link 0, bank 7)                      Right (link 1, bank 2)
=================  =========================================  =========================================
Site               X1/Y4/EHXPLL_UL                            X125/Y4/EHXPLL_UR
Reference          tx_clk over the primary clock network      tx_clk over the primary clock network
CLKI_DIV           1 (phase detector at 125 MHz)              1
FEEDBK_PATH        INT_OP                                     INT_OP
CLKFB_DIV          2                                          2
CLKOP_DIV          2 (CPHASE 1), 250 MHz                      2 (CPHASE 1), 250 MHz
VCO                500 MHz                                    500 MHz
PLLRST_ENA, RST    enabled, RST = not core_lock               enabled, RST = not core_lock
LOCK               STATUS bit 1                               STATUS bit 2
ECLKSYNCB          X0/Y46/ECLKSYNC0_BK7 (bank 7 ECLK0)        X126/Y46/ECLKSYNC0_BK2 (bank 2 ECLK0)
CLKDIVF            X0/Y46/CLKDIV0, DIV "2.0"                  X126/Y46/CLKDIV0, DIV "2.0"
=================  =========================================  =========================================

Each link is built the same way. The PLL's CLKOP drives ECLKSYNCB over the
corner's dedicated PLL output wire, and the ECLKSYNCB output (eclk_left)
drives the ECLK input of the five ODDRX2F serializers and the CLKDIVF. The
CLKDIVF output (sclk_left) goes onto the primary clock network and clocks the
framer and the SCLK input of the same ODDRX2F cells. Each ODDRX2F takes four
bits per sclk cycle, so a data pair runs at 500 Mb/s, and the forwarded clock
pair sends the pattern 1010.

The top level must fix the three PLLs to their sites with a BEL attribute on
each EHXPLLL instance, for example ``(* BEL = "X125/Y4/EHXPLL_UR" *)``.
Without it nextpnr placed the right link's PLL at the lower-right corner
(X124/Y94/EHXPLL_LR). That PLL also has a dedicated route to bank 2's
ECLKSYNCB, but it is not the corner next to bank 2, and a later build could
move it again. ``check_constraints.py --routed`` fails when an edge clock's PLL
is not at the corner next to its bank.

tx_clk is the links' reference for two reasons. The links must keep running
through a loss of the timing reference, and tx_clk does. The link clocks are
also then frequency-locked to the core clocks, so the weight buffers of the
framers cannot drift, although their crossings are still built as
asynchronous. Taking clk25 directly would need clk25 on a global net, because
its pin reaches only the lower-left PLL, and would gain nothing. Cascading two
PLLs adds the core PLL's jitter to the links. The links are source-synchronous,
so jitter common to the clock and data pairs does not close the receiver's
eye, but no jitter budget has been computed.

The link PLLs are held in reset while the core PLL is unlocked, so they
acquire again from a clean reference after any loss of core lock. Each
CLKDIVF and its ODDRX2F cells are held in reset while their link PLL is
unlocked. ECLKSYNCB STOP is tied low in the pin test. The vendor's start-up
sequence for ECLKSYNCB STOP and CLKDIVF RST, which aligns the gearing of
several serializers, was not read for this plan and is left to the link
clocking logic.

Clock crossings
---------------

Each row is one source and destination domain. The Cells column names the
cells that carry the crossing, and flow/check_crossings.py finds every cell
that leaves fabric paths (sync_bits, pulse_cross, handshake_cross, dc_fifo,
reset_sync, status_receiver, candidate_store, link_phy) among the routed
cross-clock nets. A ram_sdp has no fabric path, because the EBR takes each
port on its own clock.

.. list-table::
   :header-rows: 1
   :widths: 10 10 28 32 20

   * - Source
     - Destination
     - Carries
     - Method
     - Cells
   * - rx
     - dp
     - candidates, their valid flags, slot close
     - dual-clock EBR lane stores, flags held while the lanes own the buffer, buffer ownership by toggle handshake
     - ram_sdp, candidate_store, handshake_cross
   * - dp
     - rx
     - buffer freed by the lanes
     - toggle handshake with a held buffer number
     - handshake_cross
   * - dp
     - sel
     - correlation matrix, problem start with its half, count and growth floor
     - double-buffered dual-clock EBR, toggle handshake with a held word
     - ram_sdp, handshake_cross
   * - sel
     - dp
     - chosen group and its G
     - small dual-clock FIFO
     - dc_fifo
   * - dp
     - sclk_left
     - slot weights
     - double-buffered dual-clock EBR in the framer
     - ram_sdp
   * - dp
     - sclk_right
     - slot weights
     - double-buffered dual-clock EBR in the framer
     - ram_sdp
   * - tx
     - sclk_left
     - per-slot frame command
     - toggle handshake with a held command word
     - handshake_cross
   * - tx
     - sclk_right
     - per-slot frame command
     - toggle handshake with a held command word
     - handshake_cross
   * - tx
     - sclk_left
     - fallback weights of link 0, loaded into the framer's ring when it takes a fallback or abort command
     - the sequencer's copy, still from before the command is offered until the acknowledge is back
     - link_sequencer, link_framer
   * - tx
     - sclk_right
     - fallback weights of link 1, loaded into the framer's ring when it takes a fallback or abort command
     - the sequencer's copy, still from before the command is offered until the acknowledge is back
     - link_sequencer, link_framer
   * - sclk_left
     - tx
     - frame finished or dropped, device status word and framing error
     - four-phase pulse, held word and toggle (four flops per toggle, two for the link reset)
     - pulse_cross, sync_bits, status_receiver
   * - sclk_right
     - tx
     - frame finished or dropped, device status word and framing error
     - four-phase pulse, held word and toggle (four flops per toggle, two for the link reset)
     - pulse_cross, sync_bits, status_receiver
   * - tim
     - tx
     - slot tick and number, PPS state, tim_clk activity
     - toggle handshake, two-flop synchronizers
     - handshake_cross, pulse_cross, sync_bits
   * - rx
     - tx
     - register requests, rx_clk activity
     - request and acknowledge handshake, two-flop synchronizer on a divided toggle
     - handshake_cross, sync_bits
   * - tx
     - rx
     - register responses
     - request and acknowledge handshake
     - handshake_cross
   * - dp
     - tx
     - slot done, decisions, slots accepted by tag, lane reset
     - toggle handshake, dual-clock FIFO, four-phase pulse, two-flop synchronizer
     - handshake_cross, dc_fifo, pulse_cross, sync_bits
   * - tx
     - dp
     - buffer returned by both framers, codebook staging copy, shadow settings
     - toggle handshake with a held word, dual-clock EBR
     - handshake_cross, ram_sdp
   * - tx
     - rx
     - soft reset and loss reset
     - asynchronous assert, release through three flops on the destination clock
     - reset_sync
   * - tx
     - dp
     - soft reset and loss reset
     - asynchronous assert, release through three flops on the destination clock
     - reset_sync
   * - tx
     - sel
     - soft reset and loss reset
     - asynchronous assert, release through three flops on the destination clock
     - reset_sync
   * - dp
     - sel
     - dp request of the lane reset group
     - asynchronous assert, release through three flops on the destination clock
     - reset_sync
   * - sel
     - dp
     - sel request of the lane reset group
     - asynchronous assert, release through three flops on the destination clock
     - reset_sync
   * - tx
     - tim
     - soft reset and loss reset
     - asynchronous assert, release through three flops on the destination clock
     - reset_sync
   * - tx
     - sclk_left
     - soft reset and loss reset
     - asynchronous assert, release through three flops on the destination clock
     - reset_sync
   * - tx
     - sclk_right
     - soft reset and loss reset
     - asynchronous assert, release through three flops on the destination clock
     - reset_sync
   * - tx
     - sclk_left
     - CLKDIVF and serializer reset
     - released while the edge clock is stopped
     - link_phy
   * - tx
     - sclk_right
     - CLKDIVF and serializer reset
     - released while the edge clock is stopped
     - link_phy

Routed bounds
~~~~~~~~~~~~~

The crossing check reads the routed delay of every cross-clock net from
nextpnr's detailed timing report and holds each kind of net to the bound
below. A bound is a routed delay, so a new placement can break it, and the
check then fails. A net that fits none of the kinds fails as unclassified,
and so does a crossing between two domains that the table does not list.

===================================  =================================================  ==============================================
Kind                                 Net                                                Bound on the greatest routed delay
===================================  =================================================  ==============================================
synchronizer input                   into the first flop (meta) of a sync_bits          one destination period
Gray pointer                         pointer bits into a dual-clock FIFO's gray_sync    skew of the bits within the shorter period
held word of a handshake             held into the destination's data flops             request toggle's least delay plus two
                                                                                        destination periods
held status word                     status_receiver held into word                     two tx_clk periods (16 ns), with the word
                                                                                        toggle's synchronizer present
candidate valid flags                rx_clk-launched net ending on a dp_clk flop of a   close toggle's least delay plus two dp_clk
                                     lane                                               periods
dual-clock FIFO read data            LUT RAM read data into the read side's flops       two destination periods
reset assertion                      async_reset into the flops of a reset_sync         spread of one launch over one destination
                                                                                        period
serializer reset                     link_phy gear_reset into the ODDRX2F cells         four tx_clk periods (32 ns)
fallback weights                     tx_clk-launched net from a framer's ring load      command toggle's least delay plus two
                                     multiplexer into its ring                          sclk periods
===================================  =================================================  ==============================================

The synchronizer bound keeps the order of two levels launched in one
source cycle. A handshake_cross changes its toggle back to zero when its
side is reset, so the far side must see that reset before the toggle edge.
The reset passes two flops and the toggle three, which holds only while
neither input arrives more than one destination period after the other.
The link reset into the command crossing's dst_reset_sync is an example.
This bound also applies to a reset that is synchronized as a level.

A handshake's destination takes the held word three cycles after the first
synchronizer flop has seen the toggle, so the word has settled if it arrives
within two destination periods of the toggle. The status receiver waits four
cycles, and a new word comes 18 us later at the soonest. We bound its held
word at 16 ns (two tx_clk periods, half the margin) without reference to the
toggle. Its toggles may arrive a tx_clk period before the link reset that
cleared them and still be absorbed, because the reset passes two flops and
the toggles four.

The fallback weights are held like a handshake's word. The sequencer writes
its copy only while no command is offered and every acknowledge is back, and
every command waits while a copy is owed, so a link's 512 bits are still from
before its framer sees the command toggle until after the framer has loaded
its ring, in the sclk cycle after the one in which it takes the command
(the framer registers the command first). The copy, the
register in front of it and its write enables are kept per link, so that
each half can be placed by its framer. The routed runs so far show no tx_clk
net ending on a ring flop, probably because each ring flop takes its weight
through a load LUT, so the check bounds none of these nets, and the table
row names no cell that it looks for. The table words from the register
bridge to the copy (64 bits, with copy_running and table_settled) stay on
tx_clk and are timed by nextpnr like any other tx_clk path.

The candidate store's valid flags are written on rx_clk and read by the
rebuild and the candidate read logic on dp_clk without a synchronizer. The
parser writes a buffer only while it owns it. It clears the flags when it
opens a slot in that buffer and sets them as the slot's info words arrive.
The lanes get the buffer through close_cross after the slot is closed, and
they hand it back through free_cross when the last rebuild is done. While the
lanes own the buffer its flags are therefore as stable as a handshake's held
word, and the same bound applies, taken from close_cross's request toggle.

This holds only if every flag of a slot is set before close_cross's request
toggle leaves. A flag is set on the
fourth rx_clk edge after the parser's write register has presented the info
word (lane_array's write register, the store's write port register, the
store's strobe register, then the flag). A frame's info words come first and
its 224 coefficient words per candidate follow, and the parser offers the
close only from FINISH, after the last coefficient read. The toggle therefore
leaves at least 224 rx_clk cycles after the last info word, against the four
that the flag needs. A close from the cut-off or from a newer slot comes
later still, between frames or in the next frame's header.

Note that the report gives the delay of the last net before the dp_clk flop,
not of the LUTs between the flags and that net. nextpnr's cross-domain path
for rx_clk to dp_clk shows the whole path, which was 3.67 ns on the first
routed image.

The link_phy start-up releases gear_reset with the edge clock stopped and
starts the edge clock five tx_clk cycles later, so no sclk or eclk edge can
meet the release at the ODDRX2F cells. The check allows four of those
periods and leaves one for ECLKSYNCB to restart. The CLKDIVF's RST is timed
by nextpnr as an asynchronous input and is not in the report's cross-clock
nets.

eclk and sclk of one link are not a crossing. They come from one PLL through
the CLKDIVF, and the ODDRX2F handles the transfer between them. The link
status inputs, phy_mdio and phy_int_n are asynchronous and pass a two-flop
synchronizer in the domain that samples them. The PHY's MDIO bit is bounded
by its own timing instead. It changes at most 300 ns after an MDC rise, and
the image takes it 16 ns before the next rise, which comes 400 ns after that
one, so it has been stable for at least 84 ns, less the board's delays. The constraint test does not bound the routed
delay of any crossing. The crossing check above does that on a routed run.

Crossings through logic
~~~~~~~~~~~~~~~~~~~~~~~

nextpnr gives each net of its report one launching clock. When a foreign
word meets local signals in a LUT before its first flop, the LUT's output is
reported under the local clock, so the routed check cannot see that
crossing. A dp_clk table read with a sel_clk address is an example.
flow/check_cdc.py (``make cdc-netlist``) finds such crossings in the
synthesized netlist. It gives every flop, EBR port, LUT RAM write port,
registered multiplier and DDR cell the domain of the net on its clock pin
and traces each data, enable and reset pin back through the combinational
cells to the cells that launch it. LUT RAM read data counts as launched by
the write clock, and it also depends on the read address.

A crossing passes when one source flop drives the first flop of a
synchronizer directly, or when it reaches the set input of a reset chain.
The held word of a handshake or of a status receiver, the LUT RAM data of a
dual-clock FIFO, the candidate valid flags and the serializer reset may pass
local logic first, because each is stable whenever the destination uses it.
Any other crossing fails unless the exception table in the script lists it
with its reason. The fallback weights into the two framers' rings are the
only exception. A ram_sdp or ebr_sdp block whose ports are on two clocks
counts as a crossing between them, and every pair of domains found must be a
row of the table above. Top-level inputs and PLL lock outputs belong to no
domain, and the control inputs of the PLLs, ECLKSYNCB and CLKDIVF are not
traced, so the check says nothing about them.

The routed check sees the fallback weights only where nextpnr names their
nets after the tx_clk launch. In the fallback image every one of them is
named so and is bounded as a fallback weights net. In the full image
nextpnr reports them under the sclk, so their routed delay there is not
bounded by any check.

Resets
------

Every domain has its own active-high reset. It is asserted asynchronously and
released on the domain's own clock through reset_sync
(rtl/common/reset_sync.sv). Power-on needs no separate source, because each
PLL lock stays low after configuration until its PLL has locked, and the reset
of each domain includes the core lock.

=================  ===========  =====================================================  ==========================================
Reset              Clock        Asserted by                                            Released
=================  ===========  =====================================================  ==========================================
tx_reset           tx_clk       board_reset_n low, core PLL unlocked                   after reset_sync on tx_clk
dp_reset           dp_clk       as tx_reset, CONTROL bit 1 (lane reset), sel_reset's   three dp_clk cycles after its own request,
                                request                                                six after sel's
sel_reset          sel_clk      as tx_reset, CONTROL bit 1 (lane reset), dp_reset's    three sel_clk cycles after its own
                                request                                                request, six after dp's
rx_reset           rx_clk       as tx_reset, loss of rx_clk,                           after a run of good rx_clk toggles seen on
                                CONTROL bit 0 (rx reset)                               tx_clk, then reset_sync on rx_clk
tim_reset          tim_clk      as tx_reset, loss of tim_clk, CONTROL bit 3            after a run of good tim_clk toggles seen
                                (tim reset)                                            on tx_clk, then reset_sync on tim_clk
sclk_left_reset    sclk_left    as tx_reset, left link PLL unlocked, CONTROL bit 2     after reset_sync on sclk_left
                                (link reset)
sclk_right_reset   sclk_right   as tx_reset, right link PLL unlocked, CONTROL bit 2    after reset_sync on sclk_right
                                (link reset)
=================  ===========  =====================================================  ==========================================

The soft resets are the self-clearing CONTROL bits, written on tx_clk. One
tx_clk cycle is enough because the assert is asynchronous, but each soft reset
must come straight from a flop, since a glitch on a combinational term would
reset a domain by itself. The assertion has no timing bound, but its release
reaches the three flops of a chain at different times. If a later flop left
reset after the flop before it had already loaded a zero, the later flop
could go metastable, and the chain would be one flop shorter. The crossing
check therefore bounds the spread of the assertion net's routed delays over
the flops of one domain (the greatest delay to any of them less the least) to
one period of that domain's clock.

The delays in nextpnr's report are arrival times, counted from the launching
clock edge or pin, and a request net lists one arrival per launching clock at
each flop. The tx_clk terms (soft resets, loss holds, link_ready) launch in
the band, while board_reset_n (on the bottom edge) and the core PLL's lock
(in the lower-left corner) are launched by no clock and arrive about 8 ns
later. A release comes from one of them at a time, so the check compares
only arrivals of one launch. All flops of a chain share the path up to the
request's driver, so each flop sees the launches in the same order, and the
check pairs the first arrival of every flop, then the second, and so on. It
fails when the flops list different numbers of launches. Taken over both
launches, seed 4 of 662a040 gave 2.72 to 11.37 ns into the sclk_left chain,
a false 8.65 ns, where the tx_clk launch spread by 0.70 ns and the unclocked
one by 0.52 ns.

dp and sel form one group. Each has its request chain (dp_sync, sel_sync),
released three cycles of its own clock after the tx_clk request falls. Each
also takes the other domain's request through a chain on its own clock
(dp_cross_sync, sel_cross_sync), and its group chain (dp_group_sync,
sel_group_sync) is set by its own request or by that copy. The domain reset
is the group chain's last flop, so no gate sits between that flop and the
LSR pins, which are on critical dp_clk and sel_clk paths. A request of
either domain, forced or real, therefore resets both at once. Each domain
leaves three of its cycles after its own request falls and six after the
other's, so after a CONTROL write dp leaves about 100 ns and sel about
110 ns after the pulse. The cross chains are there for the crossing check.
nextpnr names one launching clock per net in its report, so a single OR of
both requests would show only one of the two directions, while each cross
chain's input is launched by one clock and gives the dp to sel or sel to dp
row. The two copies share one vector (crossed_request), so that synthesis
names each copy's last flop after its reset_sync
(clocks.dp_cross_sync.reset_TRELLIS_FF_Q), and the check takes a flop of
that name, reached on its LSR pin, as part of a reset chain.

Every other clocked term of a reset request is on tx_clk, so the check takes
each reset_sync's async_reset net reported as launched by no clock as
launched on tx_clk. nextpnr reports the shared request of dp_sync and
sel_sync, which synthesis merges with board_reset_n and the core lock into
one LUT, as launched by no clock, and without this rule the tx to sel row
would not be found. The dividers that make the rx_clk and tim_clk
activity toggles are reset only at power-on (by the core lock), never by the
domain reset that a loss asserts, so the monitor sees the clock come back.

rx_reset reaches the Ethernet port, lane_array and one flop in each lane's
candidate store. That flop is the lane's own copy of the reset. It is set
asynchronously by rx_reset and released on the first rx_clk edge after
rx_reset falls, and it resets the store's write and clear register, its EBR
write enables and its flag strobes. The rx_reset net therefore ends at four
flops in the lanes rather than at every write register of four lane strips.
lane_array's write registers are themselves held by rx_reset, so in the one
cycle by which the copy trails rx_reset no write reaches the store. A keep
attribute on the copy's process stops Yosys from merging the four copies,
which have the same inputs, into one flop.

tx_reset reaches about 3,300 set/reset pins in every tx_clk unit, from the
band's three edges to the lanes' tx side. Routed in the fabric from the
last flop of tx_sync, its far loads arrived 9 to 10 ns after the clock edge,
and copies of it per unit gave the band more control sets than the static
placer could legalise. The chain's last flop therefore drives a DCCA
(clocks.tx_reset_buffer), and the reset reaches its loads over a primary
clock network. The flop is set by core_down like the rest of the chain, so
tx_reset still asserts with tx_clk stopped (tests/unit/core_loss). The PLC
tiles take LSR0 and LSR1 from global lines 4 to 8, 14 and 15. nextpnr gives
a DCCA whose net reaches pins other than clocks one of globals 0 to 7, after
the seven clocks, so tx_reset takes global 7 and no further reset can be
routed this way. flow/check_globals.py reads the log and the routed design
and fails when the reset has no global, one that the LSR muxes cannot take,
or sinks other than LSR pins.

nextpnr times the DCCA and the global wires as 0 ns, so the report gives
the arrival at the DCCA for every load (1.76 to 2.44 ns on the seeds of
runs/2026-12-24-pnr-dcca-seeds.md) and leaves out the network's insertion
delay. The release is met while that delay stays under 8 ns less the LSR
setup (0.356 ns) and the latest arrival, 5.2 ns on those seeds. We assume
3.0 ns for it, a figure not taken from the data sheet, and check_globals
adds it to every reset arrival.

Twelve synchronizers carry the tx side's reset into the crossings on a D
input (eight in the fallback image). The global would reach a D input only
through general wires, which nextpnr also times as 0 ns, so these take
tx_reset_level instead, the DCCA's input net (tx_reset_sync) in ordinary
fabric routing. handshake_cross, dc_fifo and ethernet_fifo have an input
per side for the level that the other side's synchronizer samples
(src_reset_level and dst_reset_level, or wr_reset_level and
rd_reset_level). The tx side's instances connect tx_reset_level, and every
other instance connects the same net as its reset port. pulse_cross needs
none, because it has no synchronizer of the other side's reset. The two
nets carry the same signal a few nanoseconds apart, so no cycle changes.
In both netlists tx_reset now ends only at LSR pins (3,364 in the full
image and 2,784 in the fallback image), and the fallback image passes
check_globals on seeds 1 and 2 (runs/2026-12-24-reset-level-inputs.md).
The full image has not been placed and routed with this change.

Pin test
--------

tests/constraints/pin_top.sv is a small top level with the frozen ports and
the real clocking: the three EHXPLLL with the settings above, both ECLKSYNCB
and CLKDIVF, ten ODDRX2F, five IDDRX1F and six ODDRX1F for RGMII, USRMCLK,
the LVDS buffers set by the LPF, and a few counters so that every clock has
loads. tests/constraints/test_constraints.py synthesizes it with Yosys,
places and routes it with nextpnr-ecp5 (``--85k --package CABGA554 --speed
7``, seed 1) into build/pins/, and runs the constraint check on the log, the
netlist and the routed design. The routed check requires that each PLL-to-
ECLKSYNCB net, each edge clock tree and each clock pin's path to its PLL or DCC
use only dedicated clock wires, and that each edge PLL is at its side's
corner. nextpnr itself stops with an error when an edge clock cannot use
dedicated routing, unless ``--allow-fabric-eclk`` is given, and the flow does not
give it. Feeding ECLKSYNCB from a fabric flop in a copy of the pin test gave
"ERROR: Unable to route edge clock source ... using dedicated routing".
