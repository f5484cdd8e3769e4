##############################################################################
Climate-TFE tunnel protocol models
##############################################################################

.. sectnum::
   :suffix: .

==============================================================================
Design
==============================================================================

The tunnel slot protocol of the specification (section "Tunnel") is
model-checked in Murphi with Rumur. Two models share one scaled slot table and
one set of properties. The message model (``model/murphi/tunnel_messages.m``)
treats every packet as one atomic event and lets the network reorder, lose,
duplicate and corrupt packets freely. The pipeline model
(``model/murphi/ingress_pipeline.m``) fires one rule per decision cycle of the
slot table. In each cycle one operation is selected (a query, a pointer step
or a column check), and the commit at ``tun_tlast``, the readout of a
descriptor and the recovery are applied beside it. Every decision reads the
registered state, and all updates land together at the end of the cycle.

The pipeline model keeps the slot states of the RTL. A data slot is free,
filling from its query to its commit, or valid, and a parity slot is free,
filling, full, recovering or rebuilt. A data header passes to a query
register, and a packet given a write verdict waits in the write stage until
its ``tun_tlast``, which is good or malformed. The next header can be decided
in the cycle in which the packet ahead of it commits, before that commit is
seen. The pointer moves when it issues a descriptor, and reassembly then takes
the descriptor and reads the slot out.

Both models scale the matrix down to 2 columns by 2 rows, so that the state
space stays within about ten million states. Every band of the admission rules
keeps its place relative to the matrix, as the table below shows.

=========================== ============== ===============
Quantity                    Design         Models
=========================== ============== ===============
Matrix                      4 x 4          2 x 2
Data slots                  16             4
Parity slots                4              2
Admission window, d below   16             4
Ahead band, d               16 to 31       4 to 7
Resynchronisation, d        32 to 32,767   8 to 15
Behind the pointer, d from  32,768         16
SN modulo                   65,536         32
Column span, SNs            13             3
=========================== ============== ===============

A packet's payload is modelled as the set of SNs whose data it carries, kept as
a 32-bit vector. A data packet carries only its own SN, a parity packet the
SNs of its column, and XOR is the exclusive or of the vectors. A rebuilt or
emitted payload is therefore right exactly when it equals the single SN it
claims to be.

==============================================================================
Environment
==============================================================================

The sender emits data packets in SN order and queues the parity of a column
straight after the column's last data packet. The network holds at most two
packets in flight. It can deliver any of them, deliver a copy and keep the
original, or lose it, so parity can arrive late, behind the next matrix, or not
at all. Two limits keep the state space finite, and both are listed with the
cases left out in section 5:

* the sender is never more than 9 SNs ahead of the pointer, which still
  reaches the resynchronisation band, and in the pipeline model, while the
  pointer is unloaded, never more than 9 ahead of the data packet that will
  load it,
* a queued packet is never more than 8 SNs older than the next SN to be sent
  in the message model, and never more than 5 in the pipeline model.

Any data packet can also arrive malformed. In the message model it then takes
the verdict that its header earns and is dropped whole, and a packet 8 or more
ahead either shows its malformed end before the drain or is drained for and
dropped after it. A malformed parity packet acts as a loss there. In the
pipeline model the ``tun_tlast`` of every packet being written, data or
parity, is good or malformed, and a query for a packet 8 or more ahead may
find its malformed end already in the input buffer.

The column wait is a free choice. It may expire in any pointer decision, or at
any step of the message model, in which the pointer stands at a missing SN that
has already been sent, unless one of the rules in section 4 blocks it. Any
value of ``TUNNEL_WAIT`` is therefore covered, including one shorter than a
packet. The message model also contains a core reset at any step.

In the pipeline model a header enters the query register only while it is
empty. A packet being written reaches its ``tun_tlast`` in the cycle after its
verdict, or later while the next header waits in the query register. That
header is decided in the ``tun_tlast`` cycle at the earliest, on the state
registered before the commit. A held query is decided again before the
pointer has been selected a third time, as the RTL retries it in every third
operation slot. ``bb_tready`` can hold a descriptor and its readout for any
number of cycles, and a readout takes one cycle otherwise. The pointer issues
the next descriptor once the readout has ended. Recovery reads one covered
slot a cycle.

==============================================================================
Properties
==============================================================================

The properties below hold in both models unless a model is named. A ghost
array marks every SN that the unit owes to ``bb_``: it is set when a data
packet is admitted (held, written or loading the pointer) or rebuilt, cleared
when the packet is emitted, and cleared when an admitted packet proves
malformed at its ``tun_tlast``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Slot ownership
     - An owned data slot holds one SN whose slot index matches, whose column
       is still open, and which lies in the window until it is read. A filling
       slot belongs to the packet being written. An owned parity slot holds
       the parity of one open column, and only while ``ptr`` is loaded. A
       write into an owned slot is an error.
   * - Recovered data
     - A rebuilt payload equals the lost packet, both when recovery finishes
       and when the packet is read out.
   * - Emission order
     - Reassembly emits only the SN at the pointer, and the payload read out
       must equal that SN. The pointer only steps by one, or is unloaded at
       the end of a drain and loaded forward by the packet that started it, so
       the emitted SNs rise.
   * - No admitted packet dropped
     - An owed SN is never behind the pointer and is always stored, filling,
       rebuilt, held or in readout. A data packet inside the window or the
       ahead band is written or held unless it is owed already. A skipped SN
       is never owed. A resynchronisation leaves nothing owed and no slot
       owned.
   * - One copy
     - An SN is never both valid or filling in a data slot and rebuilt or
       being rebuilt, and a held packet that owns its SN is never also stored
       (pipeline model).
   * - Expected arrivals
     - Every arrival falls into one admission case. A held data packet that
       owns its SN is only ever written or held again, or dropped as a
       duplicate once a copy ahead of it has become valid. Held parity never
       loads the pointer or starts a drain.
   * - Parity behind its rows
     - Parity is never stored for a column whose rows are all valid, and its
       verdict is never taken while a data packet of its column is being
       written (pipeline model).
   * - Every wait ends
     - From every reachable state, a state with the ingress idle and a state
       with every slot free can be reached (Rumur ``liveness``). Deadlock
       detection is on.

Each model also carries ``cover`` statements for the cases that the
properties depend on, among them late parity of a reused column, data held in
the ahead band and behind an owned slot, parity held and written, parity held
behind a row being written, duplicates of a rebuilt packet, resynchronisation,
the pointer loaded after a reset and after a drain, and malformed packets that
load nothing, are freed at ``tun_tlast`` or leave a drain unloaded. The run
script fails if any of them is never reached, so that a property cannot pass
because its case has become unreachable.

==============================================================================
Decisions
==============================================================================

The specification states the points below in its sections Admission,
Recovery and emission, and Throughput, or leaves them open. Each is built into
the models. Without decisions 1 to 10 a property above fails. Decisions 11 and
12 follow the RTL's admission of malformed packets, and the failing case
given for them is the behaviour they prevent.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - No.
     - Decision
     - Failing case without it
   * - 1
     - The column wait never skips an SN that the ingress holds or is
       writing, including one whose header word passes to the slot table in
       the same cycle.
     - A held packet is passed by the pointer and written behind it, so it
       is never emitted and its slot is never released.
   * - 2
     - Recovery never starts for an SN that the ingress holds, is writing,
       or passes to the slot table in the same cycle. A data packet whose SN
       is being rebuilt is dropped as a duplicate, and the running recovery
       always completes.
     - Two copies of one SN exist, or the rebuilt copy is emitted while the
       ingress still holds the original.
   * - 3
     - The duplicate check covers the window and the ahead band, against
       valid, rebuilt and being-rebuilt SNs.
     - A rebuilt packet can lie in the ahead band after a reset or losses in
       the previous matrix, and a second copy is held and emitted again.
   * - 4
     - A resynchronisation drains every owned slot, through the ahead band
       (at most 32 pointer steps in the design). The drain waits for a
       readout or recovery in progress, and recovery may start during it. The
       drain ends with the pointer unloaded, and the packet that started it
       stays held until then and loads the pointer at its own good
       ``tun_tlast``.
     - A rebuilt packet in the ahead band is released unread. Without
       recovery during the drain, the drain stops at a rebuildable SN.
   * - 5
     - Parity is classified in this order: pointer being loaded (held),
       pointer unloaded or column closed (dropped), SNBase 32 or more ahead
       (dropped), a data row of its column or its own parity slot being
       written (held), column complete (dropped), same or newer SNBase stored
       (dropped), older SNBase stored or SNBase in the ahead band (held),
       else written. An SNBase behind the pointer in a column that is still
       open is written.
     - Held behind newer parity, old parity stalls the stream until its own
       column closes.
   * - 6
     - Parity whose column closes while it is written is dropped at
       ``tun_tlast``, judged on the pointer after that cycle's step.
     - A close in the parity's ``tun_tlast`` cycle leaves parity of a closed
       column in the slot, which is later XORed with the next matrix.
   * - 7
     - A header decision waits for the ``tun_tlast`` of every packet ahead
       of it that writes a slot it reads. A data query is held while its slot
       is filling, and a parity query while a data row of its column or its
       own parity slot is filling.
     - A back-to-back duplicate finds the slot free and writes it a second
       time, and parity right behind its column's last row is stored for a
       complete column.
   * - 8
     - A parity slot holding a rebuilt packet is released when the readout
       ends, never when it starts.
     - A late copy of the SN is no longer seen as a duplicate and is written
       and emitted behind the pointer.
   * - 9
     - A held packet is tested against the slot levels in every cycle, not
       on a release pulse.
     - A release in the cycle of the header decision is missed.
   * - 10
     - Recovery only rebuilds an SN that the pointer has not passed, and the
       pointer never skips an SN whose recovery can start or is running.
     - Recovery still reading the slots of a column that has closed and
       been refilled.
   * - 11
     - The pointer is loaded at the good ``tun_tlast`` of the first data
       packet after a reset or a drain. Data queries behind it are held, and
       the one decided in that commit's cycle is judged against the loading
       SN. Parity is held while the pointer is being loaded and dropped
       while it is unloaded. A malformed loading packet leaves it unloaded.
     - A malformed first packet loads the pointer, and the well-formed
       packets behind it are dropped as old.
   * - 12
     - No verdict of a malformed packet takes effect. A packet 8 or more
       ahead whose malformed end is seen is dropped without a drain. A drain
       begun before the end is seen still runs to its end and leaves the
       pointer unloaded for the next data packet.
     - A malformed packet starts a drain and loads the pointer from its SN.

The commit and the release of an emitted slot are applied beside the selected
operation, so every decision of the pipeline model meets a commit or a
finished readout of the same cycle on the registered state. The column wait
counts only cycles in which reassembly holds no descriptor, neither one not
yet taken nor one being read out, so it can only expire in a pointer decision
taken after the previous readout has ended, and ``bb_tready`` back-pressure
never runs the wait out.

==============================================================================
Results
==============================================================================

Both models are run by ``model/murphi/run.sh``, which generates each verifier
with ``rumur --threads 4``, compiles it with ``cc -O2 -mcx16 -lpthread``, runs
it, prints the state count and every cover count, and exits non-zero on a
property failure, a cover not reached, a failed generation or compilation, or a
missing ``rumur``. The results below come from a run of both models at commit
6c01ff5 with Rumur 2025.02.02 on 4 threads (``MURPHI_THREADS=4``) under
``timeout 3000``. The run script's pipeline check was stopped by the timeout
after 44,340,000 states, so the same verifier binary was run again on its own
under ``timeout 3000``, and that run is the one given. The earlier run at
commit 68e5f8d is given beside it.

================== ======== ============ ========= =========================
Model              Commit   States       Time      Result
================== ======== ============ ========= =========================
tunnel_messages    68e5f8d  2,050,005    73 s      pass
ingress_pipeline   68e5f8d  34,148,091   2,164 s   fail, deadlock
tunnel_messages    6c01ff5  2,001,906    64 s      pass
ingress_pipeline   6c01ff5  46,627,656   2,981 s   fail, 3 covers not hit
================== ======== ============ ========= =========================

The message model reaches every cover, among them parity written behind the
pointer (23,472 hits) and the malformed packet that loads nothing (296), is
dropped ahead of a drain (28,551) and leaves a drain unloaded (28,551).

The pipeline model explored its whole state space (322,679,448 rules fired)
with no property failure and no deadlock, and reached parity written behind
the pointer 946,772 times. Rumur still reports ``3 error(s) found``, because
three covers are never hit, so the model fails. No liveness result is
printed in this run, and the liveness properties count as unchecked.

* ``data held behind the loading packet`` and ``parity held behind a row
  being written`` are evaluated after the commit of the same cycle. With one
  packet in the write stage, a query is decided while it is full only in that
  packet's ``tun_tlast`` cycle, and by then ``pending`` is cleared and the row
  is no longer filling, although the verdict itself was taken on the
  registered state.
* ``held query decided at the load`` needs a header in the query register
  while the loading packet is still being written. The model forces a
  ``tun_tlast`` in the cycle after a verdict unless the query register was
  already full, and it is empty in the cycle after every write verdict.

All three are limits of the model, not behaviour of the RTL, in which the
next header enters the query register while the payload ahead of it is still
being written. They were not fixed in this run.

The run at 68e5f8d stopped at a deadlock of the model, not of the RTL. Parity
of column 0 (SNBase 0) was decided while the pointer stood on the column's
last row (SN 2). The model held it, because its parity rule held any SNBase 4
or more from the pointer, behind it as well as ahead. The column wait then
skipped SN 2, and the held parity was never decided again while the wait went
on skipping 27 lost SNs. Modulo 32 its SNBase then lay 3 ahead of the
pointer, so it was written as parity of a column not yet sent, rebuilt
an SN the sender had not reached, and left the pointer one SN past the
sender, where neither the sender nor the wait can move.

Two rules of ``rtl/tfe_tunnel_slots.sv`` rule this out. The parity query
holds only an SNBase 16 to 31 ahead (``q_distance >= 16 && !q_distance[15]``),
so parity behind the pointer in an open column is written and the row the
pointer waits on can still be rebuilt, and parity of a closed column is
dropped. A held query is retried in every third operation slot of the
rotation, so the pointer steps at most twice between retries and cannot run
16 SNs, let alone 65,536, past it. Both models now write parity behind the
pointer in an open column, and the pipeline model retries a held query
before the pointer is selected a third time.

Every state is shifted by a whole matrix so that the pointer lies in the first
matrix (``NORMALISE``). The protocol depends only on SN differences, so no
behaviour is lost, and up to a factor of eight (the matrix positions in 32 SNs)
is removed from the state count. Traces are easier to read with it set to
false.

==============================================================================
Not covered
==============================================================================

The models leave out the cases below. The testbench must cover those that
the design can reach.

* The full 4 by 4 matrix. Recovery XORs one received packet with the parity
  instead of three, and columns span 3 SNs instead of 13.
* SNs modulo 65,536. The behind half starts 16 from the pointer, so wrap is
  checked only at the scaled size.
* Lengths, first-header offsets and the length and TS recovery fields, the
  word contents, and inner packet reassembly.
* The 8-word input buffer, the counters and the bank arbitration. A malformed
  packet is modelled by its ``tun_tlast`` alone, so the header checks that
  drop a packet at once are not covered.
* In the pipeline model, more than one packet in the write stage, a header
  decided before the ``tun_tlast`` cycle of the packet ahead of it, more than
  one descriptor outstanding (the RTL allows three), and a write stage that
  stays busy while no header waits behind it.
* In the pipeline model, a pointer that steps while a held query waits for a
  full write stage. The query is decided only in a ``tun_tlast`` cycle then,
  so the pointer waits after two selections, where the RTL would retry the
  query.
* The length of the column wait. It is a free choice, so the recovery
  guarantee's bound and the wait standing still under ``bb_tready``
  back-pressure are shown by the testbench (runs admission and stream), not
  here.
* More than two packets in flight, a network delay of more than 8 SNs (5 in
  the pipeline model), and a sender more than 9 SNs ahead of the pointer, that
  is an outage that reaches the behind half.
* A skip of an SN that has not been sent yet, which the specification allows
  once its column can no longer be rebuilt. It can only drop packets as old
  and never an admitted one.
* A core reset in the pipeline model.
* Fairness. The liveness properties show that progress is always possible,
  not that every fair run makes it.
