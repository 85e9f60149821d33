Testbench bring-up
==================

The ten runs of the top-level testbench were first run on the integrated RTL
with LANES = 32, through ``signoff run signoff/tag_top.toml --only
lock,design,bench``. Eight passed. The two failures led to one design fix and
one rule settled in the interface manual.

Ring reset in the middle of a write
-----------------------------------

The ring run cut a write frame to 0x166 with a ring reset where byte 3 would
be sampled. The first read after the reset found register 0x100 at 0x00
where it held 0xc8::

    ring: read 0x100 gave 0x00, expected 0xc8

The reset synchronizer takes two edges to reach the ring node, so the node
still took the two zero bytes sampled after the pin fell as address bits 7:0
and data, and wrote a register that the frame never named. The ring node now
commits a write two ring edges after its data byte and drops it if the ring
reset has acted by then. The interface manual says that a ring byte sampled
after ``ring_rst_n`` falls is never executed. The bench check was tightened
at the same time: a frame cut before its data byte must leave its own
register unchanged, and a whole frame must land.

Refused or rejected command
---------------------------

The swap run read ring status 0x1e where it expected 0x1c, just after a
write to the command register was rejected because the ring was locked. The
design set bit 1 (last command refused) for that write, while the model
treated it as a rejected write only. The interface manual now says that a
write to the command register that the ring rejects counts as a refused
command, and the model follows it.

Result
------

================ =================== ===================
run              before              after
================ =================== ===================
ring             fail                pass
swap             fail                pass
other eight      pass                pass
================ =================== ===================

The same ten runs pass with LANES = 24 from commit c865f90 on, in 22.9 s of
run time together (Verilator's wall time summed over the runs of commit
4912b0a), against the limit of 40 s. The workload run gives 25 cycles per jet, a
latency of 120 cycles and a spread of 0.

Not checked by these runs: the handshake's timing (only outcomes), status
copies that are briefly wrong (they are polled until they match), outputs in
the two edges after a reset pin falls, reads of 0x021, writes to read-only
registers, and saturation of the ignored-boundary and rejected-write
counters.
