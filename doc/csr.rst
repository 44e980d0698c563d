=============================
Casablanca-ZTS control unit
=============================

1 Design
========

The control unit ``zts_csr`` holds the AHB-Lite slave, the ``ID``,
``CONTROL`` and ``STATUS`` registers and the seven event counters of the
block. The slave and ``CONTROL`` are clocked by ``hclk``. The counters and the
configuration outputs to the core are clocked by ``clk``. Two request and
acknowledge handshakes join the domains. The configuration handshake carries
``CONTROL`` from ``hclk`` to ``clk``, and the read handshake fetches one core
register from ``clk`` for an AHB read. A third synchronizer carries the core's
reset state into ``hclk``. The register map and the bus rules are those of the
Casablanca-ZTS interface, section 5. This section gives the timing and the
reset behaviour of the unit as built.

All flops have a synchronous reset or none. Flops without a reset are the
synchronizer stages, the address-phase capture flops and the held data
registers. None of them reaches an output before it has been written.

2 AHB-Lite slave
================

2.1 Responses
-------------

The slave registers ``ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp``. An
address phase is taken at a rising edge of ``hclk`` with ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` high. The response to each kind of
access is given below, with the wait states counted as data-phase cycles with
``ahb_hreadyout`` low.

=========================================== ========== =========================
Access                                      Response   Wait states
=========================================== ========== =========================
Read of ``ID``, ``CONTROL`` or an           OKAY       0
unmapped word
Write of ``CONTROL``                        OKAY       0
Write of ``ID``, ``STATUS``, an unmapped    OKAY       0 (ignored)
word, or a counter with the core running
Read of ``STATUS`` or a counter with the    OKAY       3 to 5 (section 3)
core running
Read of ``STATUS`` with the core in reset   OKAY       0 (reads 0x00000001)
Access of a counter with the core in reset  ERROR      1
``ahb_hsize`` other than 2, or an address   ERROR      1
with ``ahb_haddr[1:0]`` not zero
=========================================== ========== =========================

An ERROR response takes two cycles. In the first, ``ahb_hresp`` is high and
``ahb_hreadyout`` low, and in the second both are high. The core's reset state
is the output of the reset-state synchronizer, so it follows ``core_reset``
by two or three ``hclk`` cycles.

A read of ``CONTROL`` that directly follows a write of ``CONTROL`` returns the
value just written.

2.2 Address phases during the slave's reset
-------------------------------------------

The address-phase capture flops have no reset. They load at every edge with
``ahb_hready`` high, also while the slave is in reset, so an address phase
taken in the cycles after ``hresetn`` rises is kept. While the slave is in
reset ``ahb_hreadyout`` is low, which holds the data phase. The access is
performed once the slave has left reset. Every cycle with ``ahb_hready`` high
and no transfer clears the capture flops, which removes any power-up value
before the slave leaves reset.

3 Timing of a core register read
================================

A read of ``STATUS`` bits 1 to 3 or of a counter starts the read handshake in
the cycle that takes its address phase, when the previous handshake has
returned to idle. The table gives the sequence for an isolated read. Edge 0 is
the ``hclk`` edge that takes the address phase.

====================== ==========================================================
Point                  Event
====================== ==========================================================
``hclk`` edge 0        ``read_request`` rises, ``read_index_held`` loaded
2 to 3 ``clk`` edges   ``read_acknowledge`` rises, ``read_data_held`` loaded with
later                  the selected counter or the status bits
``hclk`` edge 1 or 2   Acknowledgement sampled by ``u_sync_read_acknowledge``
Two edges later        ``ahb_hrdata`` loaded, ``ahb_hreadyout`` high,
                       ``read_request`` low
One edge later         Data phase ends
====================== ==========================================================

An isolated read therefore takes 3 or 4 wait states. Simulation at 875 MHz and
400 MHz gives 3 in about one read in five and 4 in the rest. A synchronizer
that resolves a cycle late adds one ``hclk`` cycle at most, so 5 wait states
is the bound. A core read that directly follows another must wait for both
handshake signals to return low and takes 6 or 7 wait states, 9 at most. The
counter value is the one held at the ``clk`` edge that loads
``read_data_held``, which lies inside the data phase.

4 Configuration handshake
=========================

A write of ``CONTROL`` updates the register in ``hclk`` and marks a send
pending. The send loads ``control_held`` with the prefetch enable and the
pending flush bit and raises ``control_request`` in the next cycle, provided
that the previous handshake has returned to idle and the core is not in reset.
The ``clk`` side loads ``prefetch_enable`` from ``control_held[0]`` two or
three ``clk`` edges later and, when ``control_held[1]`` is set, drives
``flush_start`` high for one ``clk`` cycle. A handshake takes about seven
``hclk`` cycles from request to idle.

Writes that arrive while a send is in progress are merged into one pending
send. It carries the latest prefetch enable and a flush when any of the
merged writes had bit 1 set, so each such burst of writes gives one
``flush_start`` pulse. A flush written while the core is in reset is dropped,
because the reset sweep leaves no line to flush. After either reset ends a
send of ``CONTROL`` is made without a write (section 6).

5 Clock crossings
=================

Every signal that passes between ``clk`` and ``hclk`` is listed below.
Synchronizers are ``zts_sync`` instances, two flops each, with their own reset
input tied low so that they always follow their input. Held registers change
only while their handshake is idle, and the register that receives them is
enabled from a synchronizer output of the same handshake.

============================== ============ ===== ===== ========================================
Crossing                       Scheme       From  To    Receiver and qualifier
============================== ============ ===== ===== ========================================
``hresetn``                    reset        port  hclk  ``u_sync_fabric_reset``, then
                                                        ``fabric_reset_distributed``
``core_reset``                 synchronizer clk   hclk  ``u_sync_core_reset``
``control_request``            synchronizer hclk  clk   ``u_sync_control_request``
``control_acknowledge``        synchronizer clk   hclk  ``u_sync_control_acknowledge``
``read_request``               synchronizer hclk  clk   ``u_sync_read_request``
``read_acknowledge``           synchronizer clk   hclk  ``u_sync_read_acknowledge``
``control_held[1:0]``          qualified    hclk  clk   ``prefetch_enable_current`` and
                                                        ``flush_pulse``, enabled from
                                                        ``u_sync_control_request``
``read_index_held[2:0]``       qualified    hclk  clk   ``read_data_held``, clock gate enabled
                                                        from ``u_sync_read_request``
``read_data_held[31:0]``       qualified    clk   hclk  ``bus_read_data``, selected from
                                                        ``u_sync_read_acknowledge``
============================== ============ ===== ===== ========================================

Held data is launched at the same edge as its request. The constraints bound
the data path to the receiving register to one ``clk`` period, and the
request takes at least two ``clk`` periods through its synchronizer, so the
data has settled when it is loaded.

Both handshakes use four phases. A request is raised only when the request
and the synchronized acknowledgement are both low, so an acknowledgement is
never taken for a request that it does not answer. After a core reset, each
``clk`` side answers only once its synchronized request has been seen low, so
a request cut short by the reset is not answered late.

The counters and ``read_data_held`` are clocked through ``zts_clock_gate``
instances with ``scan_en`` as the test enable. A counter clock runs in the
cycles in which the counter counts and while ``core_reset`` is high.

6 Resets
========

6.1 Reset distribution
----------------------

``hresetn`` is synchronized by ``u_sync_fabric_reset`` and registered once in
``fabric_reset_distributed``. ``test_mode`` forces the distributed reset off.
The slave's flops therefore enter reset two to three ``hclk`` cycles after
``hresetn`` falls and leave it three cycles after ``hresetn`` rises.
``core_reset`` arrives already synchronized and distributed by the top level.

6.2 Effect of each reset
------------------------

The table gives what each reset does to the unit and to the crossings.

============== ==================================================================
Reset          Effect
============== ==================================================================
``hresetn``    ``CONTROL`` returns to 0x00000001 and a send is marked pending.
               ``ahb_hreadyout`` is low until the slave leaves reset. Both
               requests fall, and a read in progress is abandoned with the bus.
               Held registers keep their value, so a ``clk`` side that is
               loading one is not disturbed. The core keeps running on its last
               configuration and receives the reset value of ``CONTROL`` once
               the slave has left reset and the handshake is idle.
``core_reset`` The counters clear, ``prefetch_enable`` returns to 1 and the
               ``clk`` sides of both handshakes return to idle. Once the
               reset-state synchronizer shows the reset, a core read in
               progress ends with ERROR, a configuration send in progress is
               abandoned, a pending flush is dropped and a send is marked
               pending. The send is made when the synchronizer shows the reset
               has ended.
Both           Either order and any overlap. Once both have ended, the unit is
               in the state that follows a power-on reset.
============== ==================================================================

6.3 Minimum reset lengths
-------------------------

The specification's minimum is 8 ``hclk`` cycles and 16 ``clk`` cycles for
each reset, at least 20 ns. The table gives what the unit needs of each reset.

============== ================================================= ============ ============
Reset          Needed for                                        Needed       Given
============== ================================================= ============ ============
``hresetn``    Seen by ``u_sync_fabric_reset``                   1 ``hclk``   8 ``hclk``
``hresetn``    Each ``hclk`` flop reset from the distribution    1 ``hclk``   7 ``hclk``
               stage                                                          at least
``hresetn``    A request cut short by the reset answered and     12.1 ns      17.5 ns
               withdrawn on the ``clk`` side, and the
               acknowledgement seen low in ``hclk``, before the
               slave can raise a new request
``core_reset`` Seen by ``u_sync_core_reset``                     1 ``hclk``   7 ``hclk``
``core_reset`` Each ``clk`` flop reset                           1 ``clk``    16 ``clk``
============== ================================================= ============ ============

The third row is the longest need. A request that falls at the first cycle of
reset may still be answered by the ``clk`` side within four ``clk`` cycles
(4.6 ns, one of them for a late synchronizer), and the falling acknowledgement
takes up to three ``hclk`` cycles (7.5 ns) to be seen in ``hclk``. The
distributed reset lasts at least seven ``hclk`` cycles (17.5 ns) of the eight
at the port. A core reset needs only to be seen in ``hclk``, because each
``clk`` side waits for its request to be seen low after the reset. Both
minimums are therefore sufficient for the unit.
