top-3: spine region through legalization (stopped)
==================================================

Every cell that exists at global placement joined an inclusive region over
the spine (odb region and group). Global placement honoured it and kept the
logic out of the channels, and repair_design then added 1,450 buffers in 540
nets. The legalizer ran for more than five minutes on one thread without a
line of output after ``DPL-0005``, where top-2 took seconds, so we stopped it.
The legalizer treats a region as a fence, so every repeater that joined no
group had to leave the spine.

The region now lives only for the global placement step and is removed
before the database is written. Repair and legalization then see no region,
and the logic that global placement kept in the spine stays there.

Not checked: anything after repair in this run.
