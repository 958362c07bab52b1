Protocol model
==============

The link, retransmission and release rules of the interface specification (Tracking and release) and the tracker pipeline that carries them out are model-checked in Murphi, with the rumur model checker. There are two models. The message model (model/link.m) follows flits and requests between the sender, the module links and the tracker, one event at a time, and treats any message that a state does not expect as an error. The pipeline model (model/tracker_pipeline.m) follows the flit writers, the bank ports and the release stage cycle by cycle. Both are scaled down to the smallest size at which requests collide, and every state is stored with the head at a fixed position, so that all window positions share one set of states.

Running the models
------------------

``make model`` generates each verifier with ``rumur --threads 4 --pack-state off``, compiles it with ``cc -O2 -mcx16`` and runs it with a limit of 300 s. The target fails when a verifier reports an error or a cover that was never reached, crashes, runs out of time, or leaves no state count in its log. Logs are written to build/model/link.log and build/model/tracker_pipeline.log. The target was seen to fail on a copy of each model with one rule option set to false, and with a limit of 1 s.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Model
     - States
     - Rules fired
     - Time (4 threads)
     - Result
   * - link.m
     - 6,714,062
     - 23,304,124
     - 76 s
     - no error, all covers reached
   * - tracker_pipeline.m
     - 124,396
     - 2,082,250
     - 14 s
     - no error, all covers reached

The times were taken on the shared build machine under a load of about 14 and vary with that load.

Message model
-------------

The sender numbers its data flits in order and puts flit s on the link of module s mod 2 (s mod 4 at full size), each link being an in-order channel. It answers each retransmit request by putting the requested flit on its module's link ahead of new data. A link delivers its oldest flit good, with a failed lane-0 CRC, with a failed CRC on another lane, or not at all. The tracker has the head (synchronized or not), the bitmap, the rows, the request-pending bits, one expected number per module, the jump candidate and each module's enabled state. It applies the distance classes, jump confirmation, the head stop, the gap and lane-error request rules and oldest-first request selection of the interface specification. Releases are events of their own. The head is released as data when its bit is set, and as an erasure at any time once its turn has begun. That one erasure event stands for the timer of any length, the guard and the release of a disabled module's number.

The environment may disturb a run three times, by corrupting or losing a flit, disabling one module or all of them, stopping a module's rxclk while its lanes stay enabled, or an outage of every link. At most one of the three disturbances changes the mode (disable, stop or outage). Enabling a module and restarting its rxclk are always possible, so every disturbed state can recover.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Full size
     - Model
   * - Modules (links and banks)
     - 4
     - 2
   * - Sequence numbers
     - 4096
     - 32
   * - Rows
     - 256
     - 8
   * - Window and guard
     - 240 and 16
     - 5 and 3
   * - Jump and behind classes
     - 256 to 2047, 2048 to 4095
     - 8 to 15, 16 to 31
   * - Jump confirmation distance
     - 16
     - 2
   * - Head set below the first flit by
     - 3
     - 1
   * - Flits in flight per link, requests in flight
     - many
     - 1, 1

Two modules are the fewest at which flits overtake each other across links. The guard must hold a module's number and its next one, so that a gap or a lane error can be found in the guard, which takes three rows with two modules. The window must hold two numbers of each module, so that a gap is found inside the window, which takes four. Eight rows are the fewest that hold both, and the window takes the five rows that the guard leaves. The sequence space is four times the rows, so that the jump class holds a full set of rows beyond the guard and the behind class holds a late copy of any number that was in the rows. One flit in flight per link and one request in flight are enough for a retransmission to meet the erasure of its number, for a copy to arrive behind the head, and for a lane-0 failure to hit a retransmission. Three disturbances reach every counterexample below. With all three allowed to be mode changes the model holds 47,752,681 states and ran in 571 s with no error, which is past the five-minute limit, so ``make model`` allows one.

The model rests on one timing assumption, which it does not check. While any flit is held, the head moves on at least as fast as new flits arrive (one release per cycle against at most 0.889 arrivals), so a new flit lands inside the window or the guard. Only a quiet link (nothing held and nothing in flight) lets the sender run into the jump class. A sender that runs half the sequence space ahead of a quiet link is folded back to just beyond the rows, which the tracker cannot tell apart.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Form in the model
   * - Ownership
     - A row is written only while free and holds the flit of its own number while its bit is set. Every held row lies in the rows ahead of the head (invariant).
   * - Data
     - A row released as data carries the number of the head (assertion).
   * - Order
     - The head is the only release pointer and moves by one per release. It jumps only at a head set, a confirmed jump or a head stop, which the rules allow.
   * - No lock-up
     - From every reachable state a state with a held flit can be reached (rumur liveness), and no state is without a move (deadlock check).
   * - Requests
     - A number inside the window whose bit is clear, whose module is enabled and whose module's expected number has passed it is known to be lost. It must be pending, already requested since it went missing, or older than the flit from which the expected number was last loaded (invariant). A failed lane-0 copy of a missing number makes it due again.
   * - Expected numbers
     - No expected number lies behind the head (invariant).
   * - Unexpected messages
     - A request for a number the sender has not sent is an error unless the sender may ignore it (case L3). Every arrival is handled in every tracker state.

Covers show that each of these cases is reached: a gap request, a lane-0 failure with an older missing number, a flit written in the guard, a retransmission written, a flit in the jump class while flits are held, a confirmed jump, a late flit dropped behind the head, the head passing an expected number, a request for a number not yet sent, and the head stop with every module disabled.

Pipeline model
--------------

Each model step is one core cycle. The release decision of the cycle comes first, from the state at the start of the cycle. The head is released as data when its bit is set, and as an erasure when it is clear and either the guard holds or the timer expires (chosen freely once the turn has begun). A data release reads the head's row in that cycle, and its read data reach the output register in the next, where they are checked. The window check and the bitmap update of every arrival then use the head and bitmap as after that release. A write into the bank that the release reads is held one cycle with its bit already set, and a held write is done before any new write of the cycle.

The writer of module 0 is modelled register by register: the input register, the first-half register and its flag, and the held row. Each cycle its partition presents nothing, a first half of one of the module's numbers, or the second half of the open flit. A half-flit reaches the input register whatever the window check later decides. The writers of modules 1 to 3 are modelled flit by flit. Each may merge a flit (any missing number of its module in the rows, or the number one beyond the rows in the cycle that can accept it) at most every second cycle, with the same check, bank arbitration and hold. The SRAM rows record which half of which flit each macro pair holds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Full size
     - Model
   * - Banks and writers
     - 4
     - 4 (one register by register)
   * - Rows
     - 256 (64 per bank)
     - 8 (2 per bank)
   * - Window and guard
     - 240 and 16
     - 6 and 2
   * - Sequence numbers
     - 4096
     - 32

Four banks are needed for the claim that a bank is read at most once in four cycles. Two rows per bank are the fewest at which a flit lands on the row being read while its module's next flit still lies inside the rows, which is what brings a new half-flit into a writer that holds its row.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Form in the model
   * - Write against pending read
     - A write stores into a free row only, and a bank is never read and written in the same cycle (assertions).
   * - Lost or duplicated blocks
     - Every block read out carries both halves of its own flit (assertion at the output register). A row holds data exactly while its bit is set and its write is done or held (invariant).
   * - Writer wait
     - A held write never meets a second read of its bank, and a writer never has two writes in one cycle (assertions).
   * - Release stall
     - The release has no stall input. The bank arbitration never takes its bank (assertion above).
   * - R3 race
     - Covers reach a retransmission arriving in the cycle its number is erased and a flit arriving 255 past the head (7 at model size) while its row is read. The ownership and data checks hold in both.

Further covers reach a guard release, a half-flit arriving while its writer holds, and a write into every bank in one cycle.

Decisions taken in the models
-----------------------------

The interface specification does not state these points. The models take them as listed, and the RTL and the testbench must do the same.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Decision
     - Reason
   * - Flits still inside a module when it is disabled never reach the tracker after it is enabled again.
     - Realignment takes two marker periods, so they have drained and been dropped long before.
   * - The sender answers requests in order on the requested flit's own module, ahead of new data.
     - As the testbench's sender does.
   * - An erasure reads no row, so its bank is free for a write in that cycle.
     - The block is all zeros.
   * - A bank may be written in the cycle after its read.
     - The macro registers its read data, and the output register takes them at the edge of that write.
   * - The first-half register keeps its content after a merge until the next first half.
     - A held write takes its lower macros from it in the following cycle.

Counterexamples and rule changes
--------------------------------

Each case is reproduced by setting its rule option to false at the top of its model. Traces are given at model size, where the guard starts 5 past the head. The Test column names the bench run that exercises the rule at full size. The traces of L1, L3, L5 and P1 are bench cases in those runs (see the verification reference). L2 and L4 are built in the RTL, and their traces are cases of bench run link_rules.

.. list-table::
   :header-rows: 1
   :widths: 8 22 30 22 18

   * - Case
     - Option
     - Trace
     - Rule changed
     - Test
   * - L1
     - GUARD_REQUESTS
     - The head is set from flit 1 and waits on number 0, whose flit failed on lane 0. Flit 5 arrives 5 past the head, in the guard, with a failed CRC on lane 3. Its number is outside the window and is not requested. When 0 is erased, 5 enters the window as a known loss with no request, and it can only be erased.
     - Requests (gaps, the own number of a flit with another lane failed, lane-0 failures) cover the window and the guard, d from 0 to 255.
     - bench run rxstop
   * - L2
     - EXPECTED_FOLLOWS_HEAD
     - Module 1's rxclk stops with its lanes enabled. The head erases module 1's numbers while module 0 delivers, and module 1's expected number stays where it was. Half the sequence space later it compares as ahead of the window, so the module's next flits count as retransmissions and its losses are never requested.
     - When the head releases a module's expected number, the expected number moves on to the module's next number. Built in the RTL.
     - bench run rxstop
   * - L3
     - SENDER_IGNORES_UNSENT
     - The head is set from module 1's flit 1. A late copy of flit 0 arrives after its number was erased, with lane 0 failed. Module 0 has no expected number yet, so its oldest missing number in the window, 2, is requested before the sender has sent it.
     - A request may name a number the sender has not sent yet, or no longer holds. The sender ignores such a request. Lane-0 failures also request the module's expected number, which is often not sent yet. Built as a requirement on the PHY and in the bench's sender. The RTL makes the same request in this trace (O1 in the design review).
     - bench run errors
   * - L4
     - LANE0_REQUESTS_MODULE
     - The head is set from module 1's flit 1. Module 0's number 0 is missing and, being older than module 0's first flit, is never requested. Flit 2 fails on lane 3 and is requested. Its retransmission fails on lane 0, which requests the expected number (4) and the oldest missing number (0). Number 2 is never requested again and is erased.
     - A lane-0 failure also requests every missing number of its module from the head up to its expected number. Built in the RTL.
     - bench run errors
   * - L5
     - EXPECTED_IGNORES_BEHIND
     - The head is set from module 1's flit 1 and module 0's first flits fail on lane 0. The retransmission of 0 arrives after the head has passed 2. It is the first good module 0 flit, so it loads module 0's expected number behind the head, where the head never releases it. A module silent for half the sequence space after this loses its gap requests as in L2.
     - Only flits in the window or the guard move or load an expected number. Behind-class flits never do.
     - bench run resets
   * - P1
     - WRITER_HOLD_REGISTER
     - Module 0's second half of flit 4 merges in the cycle that reads bank 0 for the head, so the write is held. In that cycle partition 0 presents the first half of its next flit, which replaces the second half in the input register. The held write stores that first half in the upper macros, and flit 4 leaves with wrong words 2 and 3.
     - A held write keeps its second half in its own register, or the partition presents half-flits at least two cycles apart. The statement that a writer receives its next half-flit at least two cycles later does not hold for an elastic buffer whose pointer synchronizer can resolve a cycle late.
     - bench run race
   * - P2
     - WINDOW_AFTER_RELEASE
     - With the window check against the head at the start of the cycle, flit 1 arrives in the cycle that erases it, passes the check and sets the bit of row 1, which after the release belongs to number 9. The row is then read out as 9.
     - None. This is design review finding R3, and the rule that checks against the head after the release removes it.
     - bench run race

With the partition's half-flits spaced at least two cycles apart (HALVES_BACK_TO_BACK false), the pipeline model passes with WRITER_HOLD_REGISTER false, and only its cover of a half-flit arriving while its writer holds stays unreached. The RTL takes this spacing at the elastic buffer's read side, and a half-flit that still met a hold cycle would be dropped and counted.

RTL differences
---------------

The tracker RTL follows the rules above, L2 and L4 included, and requests the oldest missing number on a lane-0 failure while the module's expected number is unloaded, as the message model does. It spreads a check over two cycles (interface specification, Timing of a check) and the requests of a lane-0 failure over a search of one row per cycle, which neither model follows cycle by cycle. The search takes the head and the expected number of the cycle after the check, which matches a model run in which that cycle's release comes before the failure.

Not covered
-----------

The message model leaves out timing. The timer's length, the request latency and the one-request-per-cycle rate appear only as free ordering of events, and the guard's effect on arrival distances is the assumption stated above. It has two modules, one flit in flight per link and one request in flight, so no run has requests queued for several modules at once. Runs with four disturbances are not explored, and runs with more than one mode change only in the single run noted above. A corrupted header with a passing CRC is not modelled. Outages longer than half the sequence space are folded back. At full size such a sender's flits land in the behind class and are dropped until the numbers wrap, for up to about 2 us. The sender holds every flit it has sent, so its replay depth is not checked. After an outage, requests can name numbers up to half the sequence space old.

The pipeline model has no request-pending bits, expected numbers, jump candidate, CRC errors, module enables or head setting. It starts with the head synchronized. Only module 0's writer is modelled register by register. Half-flit arrival times are free, so the rate argument for the guard is not checked. The counters, the AXI4-Lite registers and the clock crossings are in neither model.
