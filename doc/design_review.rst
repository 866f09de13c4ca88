Ring fetcher design review
==========================

The plan was reviewed before design work, against the requirements only, by
working concrete cases through it and recomputing its budgets. Every finding
was fixed in the plan before the RTL was written. The table gives each failing
case, its severity, the fix as this design carries it, and the testbench run
or check that covers it. Bench runs are named by their plusargs, and their
contents are listed in the Ring fetcher specification, section Testbench. A
run of several cases, such as ``test=faults+split_fault``, runs each case from
its own reset with its own checks, and the tables name a case as ``test=`` and
the case's name.

The budgets recomputed without a finding were the core outline at 52%
utilization, the macros and the reorder-buffer channel in the floorplan, the
pin counts on the south and east edges, the 512-bit read bus over the reorder
buffer's east column, and the translation access cycle at SS. Hold at FF on
the SRAM inputs was found about 16 ps short before clock skew, which the flow
repairs with two to five buffers an input. The IR-drop plan and the
kit-update margin could not be judged before a netlist and strap pitches
existed, and were left to the first full pass of the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 40 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A queue got its next run only after the parser had finished the last,
       so one busy queue held 16 lines and reached about 11 beats per 100
       cycles. Full rate needed nine or more busy queues.
     - serious
     - The fetch engine plans the next run while the current one is still
       generating lines and keeps two runs in flight, and a single busy
       queue's run goes on past 16 lines while no other queue waits. A run
       that follows the queue's previous run directly in the reorder buffer
       continues where that run stopped, which is the same line again when it
       stopped inside a line. Otherwise it restarts at the previous run's
       last line, and the parser starts from the queue's restart offset, which
       it keeps in flip-flops.
     - ``test=one_queue``, held to the one-queue floor of the Ring fetcher
       specification, section Throughput, and ``test=workload``
   * - 2
     - Translation entries held no address space, so two queues of different
       processes with rings at one virtual address shared a translation, and
       one queue's packets went out under the other.
     - serious
     - Each 64-bit entry holds a valid bit, a 25-bit tag, a 6-bit
       address-space index and a 32-bit physical page, and a hit needs both
       tag and index to match. Only readable translations are cached. An
       invalidation clears every way of its set, which covers every address
       space.
     - ``test=asid``
   * - 3
     - A fault incremented the epoch when the IOMMU answered, so the queue's
       older lines, still on the AXI port, came back stale and were dropped,
       and replay from the faulting address skipped their packets. The record
       also could not hold the partial packet, which had not arrived.
     - serious
     - A fault increments no epoch. The parse state is the queue's restart
       offset, which the parser keeps in flip-flops and which a suspended
       queue does not change, and the replay run restarts at the last issued
       line. The record keeps the reorder index of the queue's last issued
       line and the epoch. Retirement waits until the parser has passed that
       index, and an epoch change first voids the record.
     - ``test=faults``
   * - 4
     - A miss in the middle of a run let other queues' lines in between the
       two halves of the run, and the packet across the missing line was
       decoded from its tail. An indirect-buffer jump during the walk tagged
       the held lines with the new epoch.
     - serious
     - A miss ends the run. The lines before it are allocated, the younger
       requests are discarded, and the miss is reported only once every older
       line of the run has been allocated. The queue is granted again only
       after the response. Lines carry the epoch read at the grant.
     - ``test=faults``
   * - 5
     - Misses already sent were not counted against the 16 records, so a 17th
       fault found no record, and holding the response link for it deadlocked
       the link behind the completions that free records.
     - serious
     - A fault takes a record only when one is free, and only then sends the
       page request, so the response link is never held for want of a record.
       A fault that finds every record in use leaves its queue waiting until
       a record is free, and the queue then translates again. This replaced
       the first fix, which reserved a record for every miss and stopped
       healthy queues (second review, case 6).
     - ``test=records``, ``test=fault_storm``, and the IOMMU link model
   * - 6
     - With 16 records in use, a retired record's replay missed (no entry
       installed by a fault, or the entry evicted), could not send its
       request, and the block hung.
     - serious
     - Misses use 16 miss slots of their own, apart from the fault records,
       so a replay's miss always finds a slot once the misses in flight are
       answered. A second fault of the replaying queue takes a record again,
       at the tail of the arrival order. This replaced the first fix, which
       kept the retired record as the replay's reservation.
     - ``test=records``, ``test=fault_storm``, and the IOMMU link model
   * - 7
     - A record retired into a queue that the host had disabled and
       reconfigured for another ring, so packets came from the freed ring and
       the new ring was cut off.
     - serious
     - A disable or reconfiguration increments the queue's epoch, which voids
       its record and clears the suspend. A miss still waiting for its answer
       is marked stale by the same change, so its fault is void as well. A
       void record takes its completion in order and restarts nothing.
     - ``test=disable``
   * - 8
     - A core reset alone split a multi-word host packet, and the tail that
       arrived after the reset was decoded as a header.
     - serious
     - Every host word is one complete doorbell or configuration write.
       Either reset empties the crossing FIFO, and ``host_ready`` stays low
       until both domains are out of reset and have seen each other.
     - ``test=reset_core``, ``test=reset_host``
   * - 9
     - The throughput floor of 97 was below the requirement of one beat per
       cycle, and the plan's own loop (256 + 1 + 8 cycles) gave 96.6. At 64
       entries it failed at any turnaround.
     - serious
     - The requirement's memory latency is the entry's whole loop. The block's
       turnaround is held to 7 cycles, the workload runs the fabric at no more
       than 2 x ``OUTSTANDING`` - 8 cycles to the first beat, and the floor is
       100.
     - ``test=workload``, ``FIGURE read_beat_pct``, goal on
       ``bench_read_beat_pct``
   * - 10
     - A line read needs both macros of a pair while every beat writes one of
       them, so with lines 0 to 63 in one pair the read stalled R and the rate
       fell to 2 beats in 3 cycles.
     - serious
     - Line n lives in pair n[0] at row n[6:1]. Writes take the macro port
       first, and a read may take its two halves in separate cycles.
     - ``test=workload`` at full rate with out-of-order returns

After the review the two protocol models found six further faults in the
fault, invalidation and context rules. Their failing cases, fixes and runs are
listed in the Ring fetcher specification, section Protocol models.

The testbench then found one more in ``test=records``. Twenty queues missing
in one translation set evicted each other's entries between install and
lookup, and none of them made progress. The scheduler now grants a queue whose
miss has just been answered ahead of its rotation, and the fault unit holds
the IOMMU response link after an install until the queue has used the entry,
for at most 256 cycles. The hold is a rule at the port and is given in the
Ring fetcher interface, section Invalidations.

Second review
-------------

A second review read the plan and the requirements again, without running
anything, and reported six cases. Each was given a directed bench run and run
on the design as it stood. Three failed and were fixed in the RTL, and three
passed, so the design was left alone and the rule was written into the
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 40 18

   * - #
     - Failing case
     - Result
     - Fix or reason for none
     - Test or run
   * - 1
     - A queue's run ends at line L because line L+1 misses, with the first
       three dwords of a packet in L. Other queues' lines follow, so the
       parser drops the partial packet, and the fault on L+1 arrives long
       after. A replay from L+1 would start without the header.
     - already handled
     - The replay is an ordinary follow-on run. It restarts at the queue's
       last issued line with the parser's restart offset, so the whole packet
       is read again and sent once.
     - ``test=split_fault``, ``test=faults``
   * - 2
     - The parser takes an indirect-buffer jump in the queue's older lines
       while a prefetch miss is open, and the miss is then answered with a
       fault. Restarting at the faulting ring line would skip the indirect
       buffer. A reconfiguration during the miss fails the same way.
     - already handled
     - Any epoch change marks the queue's open miss stale, so the late fault
       is void and the queue fetches from its redirected resume point. With
       the split IOMMU link (case 6) a stale fault takes no record and sends
       no page request.
     - ``test=ib_fault``, ``test=disable``
   * - 3
     - A run ends at a write pointer inside a line, the line is read, and the
       host then writes more dwords into it and rings again. Continuing at
       the next line would skip or use a stale copy of the new dwords.
     - already handled
     - A run that stopped inside a line is always followed by one that reads
       that line again, and the parser uses no dword at or above the end
       recorded at the grant.
     - ``test=line_refill``
   * - 4
     - Many queues in different address spaces have rings at one virtual
       address, so their translations compete for four ways. A run that
       restarts on the line before a page-crossing miss needs both pages at
       once. With 64 queues and 400-cycle IOMMU answers every read after
       cycle 20,000 was the restart line, and no queue reached the next page.
     - fixed
     - The translation of the line before a page-crossing miss is kept out of
       replacement until its queue issues a line on the other page, changes
       epoch or an invalidation starts. Up to three entries are kept (59
       flip-flops), which always leaves one way of a set for installs.
     - ``test=shared_set``
   * - 5
     - After a core reset the page map changes without an invalidation. An
       entry that survived the reset would fetch from the old physical page.
     - already handled
     - The valid bits of the translation cache are flip-flops cleared by the
       core reset, so the cache is empty from the first cycle after it.
     - ``test=reset_remap``
   * - 6
     - Sixteen queues wait for page-in on faults and hold every record. A
       healthy queue that needs an ordinary translation sends no miss and
       waits for a page-in, so every queue stops at its next miss.
     - fixed
     - The IOMMU link separates translation from page-in. A miss needs only
       one of 16 miss slots. A fault takes a record if one is free and then
       sends a page request (kind 2), which the IOMMU completes in order. A
       fault that finds no record leaves its queue waiting without a suspend
       until a record is free, and the queue then translates again.
     - ``test=fault_storm``, ``test=records``, and the IOMMU link model

Review of release 1.1
---------------------

The read-error change (Ring fetcher specification, section Release 1.1: AXI read errors) was
reviewed twice, each time by one reviewer who had no part in it. The first review, of the plan
before the patch, gave findings 11 to 16. The second, of the written specification and RTL patch,
worked concrete cases through them and gave findings 17 to 22. Bench runs are named as above;
they belong to the bench of the level ``ring_fetcher_read_error``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 40 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 11
     - A line's first beat returns OKAY and its second SLVERR later. The released reorder buffer
       reads the first half as soon as it is written, so a packet in its dwords leaves before the
       error is known.
     - serious
     - The head line's first half is read only once both beats are written.
     - ``test=late_error``; ``test=error_workload`` for the rate
   * - 12
     - One flag per line cannot tell SLVERR from DECERR, and the line tag holds no address, so the
       notice's code and address are held nowhere.
     - serious
     - Two code bits per line hold the first response that was not OKAY. The notice gives the
       code, the level and the line's index in its buffer.
     - ``test=error_codes``
   * - 13
     - The bad line waits in the parser behind a stalled dispatcher while the host disables,
       reconfigures and enables the queue. Taken later, the stop would clear the new enable and
       drop the new ring's lines.
     - serious
     - The stop holds only while the queue's epoch is the line's and no disable of the queue is
       in flight or being applied.
     - ``test=held_error``, ``test=stale_error``
   * - 14
     - Copying the changed registers' whole fan-in cones would bring the aligner's gates into the
       strip under both read buses and keep the old enable of the split output clock gate, so the
       notice never loads.
     - serious
     - The ECO keeps every existing gate and adds only new logic at register outputs, D pins and
       every copy of each changed clock gate's enable.
     - the equivalence check of the new level; the ECO's printed figures (runs/17_read_error.rst)
   * - 15
     - The patched synthesis could map new logic to SLVT and-or-invert cells that the kit update
       bans, and nothing checks the new level's netlist.
     - serious
     - The patch and its synthesis take the banned masters as dont-use, and the banned-master
       check runs on the new level's netlist and GDS, with its self-test.
     - ``make check-banned`` on the new level
   * - 16
     - Chain 0 holds only the 491 ``clk_host`` flip-flops, so the 16 chains cannot stay within a
       few bits of each other.
     - minor
     - The bound applies to the 15 ``clk_core`` chains; chain 0 does not change.
     - ``make scan-check`` on the new level
   * - 17
     - The stop record was cleared by the stop's own epoch step, in the cycle when a beat of the
       queue's next line was taken into the decode register with the old epoch, so that beat was
       written and its packets left after the notice. The same happened after a host disable in
       the decision cycle, which recorded nothing.
     - serious
     - Every dropped bad line records its queue and epoch, whatever the epoch, and the record
       clears only in the cycle after the context shows the epoch moved.
     - ``test=stop_doorbell``, ``test=late_error``, ``test=random`` (each failed on the first
       patch)
   * - 18
     - A bad line whose used dwords lie in its second half was decided at once, while a complete
       call packet of the queue still waited in the aligner; the call's redirect then carried a
       stale epoch and the indirect buffer's packets were lost.
     - serious
     - The stop is decided only once no complete packet and no pending return of the queue is
       left in the aligner; a call or return among them cuts the bad line, which is dropped
       without a report.
     - ``test=stop_jump``
   * - 19
     - A dispatcher that drops ``disp_ready`` exactly when the output skid is empty, with other
       queues dispatching every cycle, starves the notice, a held CONTROL enable and the host
       words behind it.
     - minor
     - None: keeping packets out of the skid needs the aligner's fire path, which the ECO does
       not reach. The limit is stated in the interface.
     - none
   * - 20
     - A run of bad lines, such as the rest of a page that returns DECERR, is read one line at a
       time, about six cycles a line at the buffer head, for every queue.
     - minor
     - None; the cost is stated in the interface as an estimate.
     - ``test=error_workload`` (8 of 48 queues stopped, read rate 100)
   * - 21
     - The plan said the one-bad-line flag clears when the second beat leaves decode; the RTL
       clears it when the deciding beat does.
     - minor
     - The plan was corrected.
     - none (text)
   * - 22
     - The plan's table of new registers left out six of them.
     - minor
     - The table lists all 310 flip-flops.
     - none (text)

Known gaps
----------

The first gap below stayed open in release 1.0 and is closed by release 1.1 (findings 11 to 22).
Release 1.0's bench keeps no failing run for it; the release 1.1 bench's error runs fail on
release 1.0's RTL. The second was found by the release 1.1 Murphi models, and the third and fourth
after the layout of release 1.0. All three are fixed in the RTL of both releases, and each of their
runs fails on the RTL without the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 40 18

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - The fabric answers a read of a ring line with ``m_axi_rresp`` of
       SLVERR (2) or DECERR (3), for example because the IOMMU mapped the
       page to an address that no slave decodes, and returns zero data. The
       block does not read ``rresp``, so the line is parsed as commands. Each
       zero dword is the header of a one-dword packet, so the dispatcher
       receives a packet of one zero dword for each dword of the line in the
       queue's stream (sixteen for a whole line), and the stream continues
       after them as if nothing had happened. Data
       of another kind can equally decode as an indirect-buffer call to any
       address.
     - serious
     - None for the release, because the interface states that ``rresp`` is
       ignored and the fix changes the function. After the release the
       reorder buffer keeps an error flag per line from ``rresp``, and the
       parser stops the queue at an error line instead of parsing it, which
       needs a rule for how the stop is reported.
     - none; ``test=random`` returns some beats with SLVERR and good data and
       checks only that the status does not change the data path
   * - 2
     - A line of queue q with epoch e waits in the parser's input skid buffer or decode register
       while ``disp_ready`` is low. The enable's live check covers only the fetch engine's runs
       and the reorder buffer's lines, so the host can disable and enable q eight times, and the
       4-bit epoch wraps back to e. If the line is bad, its stop then finds a matching epoch and
       applies to the new configuration: it clears the new enable, drops the new ring's lines and
       reports the old ring's line. A good line held in the same way has the old ring's dwords
       parsed into the new stream, in release 1.0 too.
     - serious
     - Fixed: the live check also covers the queue's lines in the reorder buffer's read-out slots
       and the parser's skid buffer and decode register, a packet in the aligner that can still
       fire, a redirect, and a stop that waits for its decision.
     - ``test=wrap_held_call``, ``test=wrap_aligned_call``, ``test=wrap_plain``; the model runs
       ``iommu_link_parser_wrap`` and ``context_pipeline_parser_wrap`` leave the parser out of
       the check and must fail
   * - 3
     - After an XLATE's install hold, or with an INVAL taken in the cycle after another message,
       ``iommu_rsp_ready`` stays high for one cycle after the INVAL's transfer, because it is
       computed from the message already decoded. A second response message is taken while the
       invalidation is open.
     - moderate
     - Fixed: ready is also low while a taken message waits undecoded and in the cycle after a
       ready cycle, so the block takes at most one response message in two cycles.
     - ``test=inval_hold``, ``test=inval_after_xlate``; the bench's IOMMU checks every transfer
   * - 4
     - A translation lookup that waits in the lookup register while the fetch engine cannot take
       its result compares the macro outputs of a read made cycles earlier. The platform's
       fakeram models make the output unknown after an edge without chip enable, and an output
       that matched the tag would give a hit on a wrong physical page.
     - serious
     - Fixed: the held lookup reads its set again in every cycle it waits. Both macro models lose
       their output after an edge without chip enable.
     - ``test=lookup_stall``; the bench's IOMMU fails a MISS for a page whose translation is still
       cached

