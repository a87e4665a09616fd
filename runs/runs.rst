.. ----------------------------------------------------------------------------
.. runs.rst    Table of implementation runs
.. ----------------------------------------------------------------------------

=======================
dedup_engine: Run Table
=======================

Each row is one run of the flow. Timing is at SS (0.63 V, 100 C). Hold,
overflow and DRC count are blank where the run stopped before the stage that
measures them.

Area is the cell area at synthesis and the area of cells and macros after
placement.

==  ========  ===========  ========  ===========  =========  ====  ===  ====  ========  ===========  ===================
#   Commit    Stage        WNS (ps)  TNS (ps)     Hold (ps)  Ovfl  DRC  Ways  Cells     Area (um2)   Record
==  ========  ===========  ========  ===========  =========  ====  ===  ====  ========  ===========  ===================
1   28d7c7d   synthesis                                                 16    139,267   17,604       01_first_synthesis
2   28d7c7d   synthesis                                                 8     100,248   12,853       01_first_synthesis
3   a0ef9a0   placement    -392.0    -933,214                           8     98,692    25,892       02_placement
4   a3ff0b4   placement    -41.9     -42,601                            8     98,548    25,877       02_placement
5   9d12c10   placement    -44.0     -29,001                            8     98,796    25,898       02_placement
==  ========  ===========  ========  ===========  =========  ====  ===  ====  ========  ===========  ===================
