================================================
Gate-level simulation of the synthesized netlist
================================================

Run gatesim-1 is ``signoff run --only gatesim`` on the synthesized netlist of
run synth-1 (the netlist that placement used). Every bench run passes on it
from three random start states and from all ones:

::

    OPEN  gatesim      10 of 11 items passed, 138 s
            error final/build: files.odb: there is no file build/flow/final.odb
    pass synth/test=workload passes from seed1, seed2, seed3, ones
    pass synth/test=reset passes from seed1, seed2, seed3, ones

The latency, interval and multiply bounds are checked inside the bench, so
they hold on the netlist too. The final netlist does not exist yet, so that
half of the check fails and stands in the pending list.
