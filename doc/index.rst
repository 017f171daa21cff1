Juniata-JD documentation
========================

Juniata-JD is the Kalman channel tracker and joint detector of a TD-SCDMA handset modem, built in IHP SG13G2. Its documents are:

============================================ ===================================================================
Document                                     Contents
============================================ ===================================================================
`Specification <specification.rst>`_         units, slot schedule and budget, pivot loop, memories, modes, scan,
                                             ECO stepping
`Interface <interface.rst>`_                 ports, command words, registers, result words, resets
`Arithmetic <arithmetic.rst>`_               entries, dot products, rounding, reciprocal square root
`Algorithm <algorithm.rst>`_                 fixed-point steps of a slot, scaling
`Memory map <memory_map.rst>`_               contents and addresses of every SRAM in each phase
`Clocking <clocking.rst>`_                   clock domains, crossings and reset synchronizers
`Floorplan <floorplan.rst>`_                 outline, keep-out, macros, pins, power grid, scan chains
`Integration notes <integration.rst>`_       port budgets, clocks, pins, power, scan hookup, hand-off views
`Design review <design_review.rst>`_         review findings, their fixes and the runs that cover them
============================================ ===================================================================
