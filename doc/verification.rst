Verification
============

The top-level testbench checks salmon_gbx at its ports against the interface specification. It drives the four PHY modules, the AXI4-Lite slave and the resets, and judges every block on the DSP port, every retransmit request and every counter. It never looks inside the design. The bench is built and run with Verilator by ``make sim`` (all runs) or ``make sim-run TEST=name`` (one run), and the sign-off command runs the same list from design.json. A run passes when its last line is BENCH PASS, and every run stops itself with a watchdog.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - tb/salmon_ref_pkg.sv
     - Reference model. CRC-8, flit builder, marker and idle flits, the sample generator and the expected block of each sequence number, and the outcome allowed for each number (data, erasure or either), fixed when the number is first sent
   * - tb/salmon_tb_pkg.sv
     - Sender controls, lost and damaged flits, requests to ignore, counts kept by the bench
   * - tb/salmon_phy_model.sv
     - One sender per module. A marker in every 32nd slot, data flits of its own numbers, retransmission of a requested flit in the next free slot, lane skew, words with rx_valid low, a stopped rxclk, flits placed at a chosen time with optional rx_valid pauses between words 1 and 2 and after their last word, and flits of any header type
   * - tb/salmon_axil_master.sv
     - AXI4-Lite master with a protocol monitor (readies low in reset, responses held until taken, one cycle from handshake to response)
   * - tb/salmon_checker.sv
     - Release and request checks on core_clk
   * - tb/salmon_gbx_tb.sv
     - Clocks, resets and the runs
   * - tb/cells/ICGx1_ASAP7_75t_R.sv
     - Behavioural clock gate for Verilator, not used by the sign-off command

The samples of each block carry its sequence number (sample 0 holds bits 7:0, sample 1 holds 4'hA and bits 11:8, and the rest are a hash of the number and the sample index), so the checker identifies any delivered block and compares it with the reference. Blocks must leave in sequence order with no gap while the head is synchronized, and a number must never leave as data when its outcome is erasure, or as an erasure when its outcome is data. The bench marks the outcome as either while a module is in transition, and it lets the sequence resume at a new number after a head stop, a confirmed jump or a core reset. A timed-out number must leave exactly 225 core cycles after its predecessor.

Every request must name a number that was lost or damaged, or one that a lane 0 failure may name, inside the window and guard, and never a released number or one of a disabled module. The sender answers a request only for a number it has sent, as the PHY must.

Counters are read at checkpoints on a drained link, where each change must equal the bench's own count (damaged flits per module, requests and erasures seen, and clean copies sent less data blocks released for DROPPED) unless the run states a range, which it does where the specification leaves a count to timing. The outputs must be quiet from the fourth core_clk edge of a core reset to the fourth edge after its release, and the AXI readies likewise on cfg_clk.

Runs
----

The wall times are from one ``make sim`` on the shared build machine and vary with its load. All twelve runs take about 9.5 s together. ``make sim`` starts resets from random register and SRAM contents (``+verilator+rand+reset+2``, seed ``SIM_SEED``, 1 by default), while the sign-off command starts every RTL run from zeros and runs the netlists from three random starts and from all ones.

.. list-table::
   :header-rows: 1
   :widths: 11 10 8 71

   * - Run
     - Simulated
     - Wall
     - Checks
   * - workload
     - 5 us
     - 0.17 s
     - Every link at full rate with the four rxclks in phase for 4,000 core cycles. Prints FIGURE blocks_per_kcycle (861, at least 814 needed), and no erasure after start-up
   * - latency
     - 4 us
     - 0.12 s
     - 40 single flits on an idle link, then single flits each followed by rx_valid low for 1 to 70 rxclk cycles from the edge after the flit's last word, one on each module for each pause. Prints FIGURE latency_cycles (12) over both, with 11 to 12 core cycles expected in RTL and at most 18 allowed for every flit
   * - skew
     - 6 us
     - 0.23 s
     - Lane skew of exactly DESKEW_DEPTH words aligns, one word more never does and counts REALIGN. One damaged marker costs one realignment. New skews on every module while locked make each one realign. Words with rx_valid low while lane 0 leads the latest lane by the full depth. Skews changed while every lane is disabled, after which the fresh search must not fail (REALIGN exactly 0)
   * - errors
     - 14 us
     - 0.54 s
     - CRC errors on lane 0 and on other lanes, damaged retransmissions, lost flits, gaps and timeouts, back-to-back errors, a 20 ns burst that needs 20 requests, oldest first. A lane 0 failure on every module that finds an older loss three rows past the head. Every entry of the group after a waiting head requested within 60 cycles. A lane 0 failure with the expected number not yet sent, and with the expected number beyond the guard. Words with rx_valid low on every module and a flit on the wrong module. On each module a lost flit whose retransmission fails on lane 0 with header bits 1:0 naming another module, which must be requested again before its release and delivered as data, then two flits with lane 0 intact and another module's number, one good and one with lane 3 failed, dropped with no request and no gap (DROPPED exactly 4, CRC_ERRORS exactly 1 on each module). Twelve gaps at full rate in which numbers E, E + 4 and E + 8 of module m (E mod 16 = m) are lost in one group of 16 entries, whose three requests must leave on retx_valid in consecutive core cycles. Then core_clk held until the elastic buffers overflow. Last, core_clk held while every module sends four flits into its empty elastic buffer, so that the fifth finds it full at word 0, with rx_valid low for 10 rxclk cycles between words 1 and 2 and core_clk running again 6 ns after word 0. The buffer has room again for the second half, and the whole flit must still be lost (OVERFLOW exactly 1 on each module, DROPPED exactly 0)
   * - rxstop
     - 10 us
     - 0.36 s
     - Module 2's rxclk stopped in mid-traffic (three quarters delivered, one quarter erased), then every PHY reset held for 1 us. A single flit held 240 or more past a missing head releases it at once, with the flit in each bank and at exactly 240, while one at 239 leaves the head to its timer. An older flit of the same bank arriving during a guard release does not end it. A guard flit with lane 3 failed is requested and then written in the guard
   * - race
     - 17 us
     - 0.63 s
     - A retransmission swept over the cycles around its own timeout, and a flit 256 ahead against the read of its row. core_clk held for 4 to 6.75 ns sixteen times, with no drop and no request. A jump confirmed while the head has waited about 200 cycles, with the flit that sets the new head swept over the cycles after the confirmation, so that the new head starts a turn of its own
   * - enable
     - 64 us
     - 2.08 s
     - A module disabled for 10 us and re-enabled with a CRC error during recovery, phy0_rst_n alone in mid-traffic, every module disabled for 5 us, and each lane alone disabled on every module. Then LANE_ENABLE written to 0x7F7F7F7F and to 0 at full rate with the head caught up, 0 to 19 core cycles after module 0's marker slot starts, so that the tracker's view falls in every phase of the arrivals, the marker gap among them, while flits still arrive before status_aligned falls. A number counts as accepted when its last word left the sender no later than that of a block released as data after the write. Every accepted number must leave once, as data and in order, with no erasure in its place and no number leaving twice
   * - resets
     - 15 us
     - 0.64 s
     - Every reset at its minimum length. Start-up from a random state with all resets together. Each reset alone in mid-traffic with an access in the first cycle after it (a counter read after a core reset, a STATUS read after each PHY reset, which must show the module unaligned and disabled, and a read and a write after a cfg reset). A core reset at every phase of a flit, and one alone while the head waits with flits held, a request is pending and a jump candidate is kept, after which a flit 16 from that candidate must not confirm a jump. Sixteen PHY resets, four on each module at four words of its flit and four rxclk phases. A cfg reset from the cycle before a write or read starts to four cycles after its handshake, and in every cycle of a COUNTER_CLEAR write, where the count must stay when the reset acts before the handshake and be cleared when it follows the handshake. All resets at once from a disturbed state. After a core reset, lane 0 failures and a good flit from far behind the head leave module 0's expected number unloaded, so that no gap follows. A core reset released 4.5 and 3.5 rxclk cycles before word 0 of a lone flit of module 0 is written into the elastic buffer (the fourth rxclk edge after its edge at the pins), where the flit must set the head in the first case and be lost in the second (STATUS bit 8). A PHY reset of module 0 between the second and first, and between the third and second core_clk edges before the second half of a lone flit leaves the elastic buffer, a cycle taken from a calibration flit with the same core_clk phase, where the flit must be delivered in the first case and erased in the second. The second case holds the RTL, in which no edge is lost to the synchronizer, to the earlier of the two assertion edges that the interface specification allows
   * - axil
     - 6 us
     - 0.23 s
     - Reset values, read-only and unmapped writes, wstrb, AW before W and W before AW, a read and a write accepted together, every counter moved by link events and cleared bit by bit. scan_mode with the functional clocks stopped gives scan_clk to the slave, the counters and each partition
   * - header
     - 10 us
     - 0.38 s
     - Marker patterns in data beside a marker (C2), three marker words before every marker slot on one lane of each module, header bit errors (C1), a header type error, stray flits, and a sender jump. Jump candidates 17 apart never confirm, while 16 above and 16 below do. Reserved and idle headers on flits that carry a number and samples. A lane disabled in the middle of a flit with only idle flits after the realignment, which must deliver nothing and leave the head unsynchronized
   * - counters
     - 73 us
     - 2.41 s
     - COUNTER_CLEAR of RETX_REQUESTS in the middle of bursts of requests, where a request in the cycle that ends at the clearing edge is lost and one in the next cycle is counted. DROPPED driven past 65,535 by flits far behind the head, read as 0xFFFF and held there, then cleared
   * - link_rules
     - 9 us
     - 0.41 s
     - Rules L4, O1 and L2 of the protocol model. On each module a retransmission fails on lane 0 while an older number of the module is lost for good, and must be requested again and delivered. A lane 0 failure with the expected number beyond the guard must request every missing number of the module up to the guard. Module 3 loses its expected number, chosen with bit 6 set, and its next flit fails on lane 0, after which that number alone must be requested and then delivered. A lane 0 failure before the module's first trusted flit, after a re-enable and after a core reset, must request the module's oldest missing number. Module 1's rxclk stops for 2.4 us with status_aligned high, and a flit that the module loses after it restarts must be requested

Model counterexamples
---------------------

Each counterexample of the protocol model is a bench case at full size where the RTL implements its rule.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Case
     - Bench case
     - Status
   * - L1
     - rxstop. A flit 245 past a missing head with lane 3 failed. Its own number is requested, and the retransmission is written in the guard and releases the head at once
     - Bench case
   * - L2
     - link_rules. Module 1 sends idle flits and its rxclk then stops for 2.4 us with status_aligned high, while the head erases its numbers. After the restart a flit of module 1 about 2,900 numbers past its last expected number is lost, and it must be requested and delivered
     - Bench case
   * - L3
     - errors. A retransmission fails on lane 0 while its module's expected number has not been sent. The expected number is requested and the sender ignores the request. The sender never answers a request for a number it has not sent, in every run
     - Bench case
   * - L4
     - link_rules. On each module number x is lost and its requests are ignored, x + 4 fails on lane 3 and its retransmission on lane 0, and x + 4 must be requested again and delivered. With the expected number beyond the guard, all 64 numbers of module 2 at d from 0 to 255 must be requested. The search for the oldest missing number over later rows is the errors case on every module
     - Bench case
   * - L5
     - resets. After a core reset a good flit of module 0 arrives from far behind the head while its other flits fail on lane 0. Neither loads the expected number, so module 0's next good flit raises no gap and no request
     - Bench case
   * - P1
     - race. core_clk held so that every elastic buffer restarts with several half-flits while the release reads a bank in every cycle. No half-flit is dropped and no request is raised
     - Bench case
   * - P2
     - race. A retransmission timed to the cycle its number is erased, and a flit 255 past the head while its row is read
     - Bench case

The rule that a lane 0 failure with the module's expected number unloaded requests the module's oldest missing number in the window (O1 in the design review) has two cases in link_rules. After a re-enable on a quiet link, module 1's lane 0 failure must request its number at the head and nothing else. After a core reset, module 0's flit x fails while the head is unsynchronized, module 3's flit x + 3 sets the head to x, and module 0's lane 0 failure at x + 4 must then request x, which must be delivered. The L5 case in resets lets module 0's lane 0 failures request its oldest missing number, which the sender never answers there, and still requires that no gap follows. The errors case with the expected number beyond the guard likewise accepts requests for the other missing numbers of module 2 up to the guard, so that both runs take the requests that these rules add.

Mutation testing
----------------

``signoff run signoff/salmon_gbx.toml --only bench,mutants`` draws 30 mutants over all modules and 20 more in control logic, and a mutant is caught when a run fails or hangs. ``--seed 2`` gives a second draw, which was run to see how far the cases carry beyond the mutants they were written for.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw and bench
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - Default draw, ten runs before the cases above
     - 23 of 30
     - 16 of 20
   * - Default draw, the eleven runs before link_rules
     - 29 of 30
     - 20 of 20
   * - Seed 2, the eleven runs before link_rules
     - 27 of 30
     - 18 of 20
   * - Default draw on the tracker with rules L2, L4 and O1, all twelve runs
     - 30 of 30
     - 20 of 20
   * - Default draw on the RTL of e4c6589 with the fault checks in latency and errors, all twelve runs
     - 30 of 30
     - 19 of 20

Two drawn mutants of the default draw were proved by the sign-off command to change no output, and were replaced. One holds bit 2 of a deskew read address at 0 inside its increment, which is used only below the last address (4), where that bit is 0 anyway. The other lets a second marker match reload a lane's marker address, and a second match cannot complete before the window of its search closes.

On the RTL of e4c6589 the partition also has a draw of its own (``signoff run signoff/module_receiver.toml --only bench,mutants``), judged on the first ten runs. It caught 28 of 30 and 17 of 20 before the last case of errors and the last two cases of resets, and catches 30 of 30 and 18 of 20 with them. The overflow case catches a flit flag that an overflowed first half still sets, the core reset case a write-side reset synchronizer that releases one rxclk edge early, and the PHY reset case a read-side one that asserts one core_clk edge late.

The survivors are listed below with the reason that no run shows them. The sign-off command left the three survivors on e4c6589 undecided, so their reasons rest on reading the RTL, not on a proof.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Draw
     - Mutant
     - Reason
   * - Default
     - Bit 5 of the saturation value of JUMPS inverted (event_counters.sv)
     - The counter would read 0xFFDF after its 65,536th confirmed jump. Every confirmed jump takes three good flits (one that sets the head, a candidate and a confirming flit), and the four links deliver at most four flits per 4.13 ns, so the count takes at least 270 us of traffic, about 13 s of simulation, against 40 s for all runs together. The saturation logic is the same for all seventeen counters, and bench run counters drives DROPPED through it
   * - Seed 2
     - Bit 15 of the sum of RETX_REQUESTS held at 0 (event_counters.sv)
     - The counter would wrap at 32,768 requests. Requests leave at most one per core cycle, and every run sends fewer than 1,000
   * - Seed 2
     - The first flop of the read-side reset synchronizer of partition 3 not reset (reset_sync.sv)
     - The read side of the elastic buffer leaves reset one core cycle early. The buffer stays empty until its write side, released by the same reset on rxclk after four or five rxclk edges, has written a half-flit and the write pointer has crossed, so no port changes
   * - Seed 2
     - rx_valid of partition 1's capture register not reset (rx_capture.sv)
     - Every user of the captured valid bit (deskew control, FIFO addresses, marker match, framing) is held in reset by the same synchronized reset, so a valid word during reset is ignored as before
   * - Seed 2
     - Write enable of one SRAM macro of bank 1 stuck at 1 (sram_64x256.sv)
     - A release read then also writes the writer's data into the row it reads. The macro reads first, and the row is free from that read on and written again before its next read, so no block changes
   * - Seed 2
     - The newest-flit flag of bank 2 cleared at distance 0 without a release (window_bank.sv)
     - The newest held flit reaches distance 0 only as the head that is released in that cycle, so the flag clears at the same edge as in the RTL
   * - Default, e4c6589
     - The valid input held at 1 in the write enables of lane 0's deskew FIFO in partition 1 (deskew_control.sv)
     - In a cycle with rx_valid low the entry at the write address takes whatever word the capture register holds. The aligned read advances only in the cycle after a valid write, so no valid aligned word reads that entry before the next valid word writes it again, and the CRC check, the framing and the packing take the aligned word only with aligned_valid
   * - Partition, e4c6589
     - Bit 2 of the next marker window count held at 1 (deskew_control.sv)
     - The count is compared only with 4, and only while the window is open. The window opens with the count at 1 and closes at the first valid word that finds 4, so the count runs 1, 2, 3, 4 where the mutant's runs 5, 6, 7, 4, and both reach 4 in the same cycle
   * - Partition, e4c6589
     - Write address of the deskew FIFOs not reset (deskew_control.sv)
     - The five entries of each FIFO are alike, and every read address is taken from the write address when a search passes, directly or through the lane's marker address. A write address kept through reset only turns the ring, and until the first search after the reset passes, the controller is in SEARCH and nothing that it reads reaches a port

Not covered
-----------

The bench runs on the RTL only here. Gate-level runs, the scan shift through the chains and the four-state reset simulation are separate checks. The saturation of counters other than DROPPED is not reached, and the reasons given for the seed 2 survivors and for those on e4c6589 rest on reading the RTL, not on a proof. rxclk runs at 1.000 GHz in every run, so a PHY clock faster than the specified rate is not exercised, and the elastic buffers overflow only while core_clk is held. scan_mode is exercised only with scan_en low.

No reset is swept over the transfer of an event_realign or event_overflow toggle into core_clk, so the rule that a reset gives no pulse of its own is checked only through REALIGN ranges after the PHY resets. Pairs of resets are applied only as all three together. The start from a random state is part of ``make sim`` alone, because the sign-off command sets its own initial values for its gate-level runs.

RTL freeze
----------

The RTL is frozen at commit c08f3f2. The last changes before it were the bank-by-bank release stage, which answers the SRAM-band congestion of the top's trial global route (R6), and the tracker's turn count, which now starts from zero after every resynchronisation of the head. From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message, and the bench, coverage and mutation checks are run again on it.
