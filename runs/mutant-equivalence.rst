Mutant survivors against the unmutated design
=============================================

The testbench of release 2.1 is locked, so no test can be added to kill the
survivors of its sign-off runs. Run mutequiv-1 instead tried to prove each
survivor equivalent to the unmutated design. The survivors came from the
``mutants/`` folders of ``endpoint_partition``, ``endpoint_partition_c4``,
``cornice`` and ``cornice_c4``, and ``cornice_c4`` has none. Each mutant was
looked up by draw and number in its level's ``mutants.csv``. The checkout was
e423937, whose RTL, macros and design files match the checksums in the
sign-off reports.

None of the seven survivors was proved equivalent. Six of them differ from
the original only at the pins of a register file, and cornice control 98 is
undecided within the time given. All seven therefore stay listed as wanting
a test at the next functional release.

Setup
-----

The sign-off's ``mutated.v`` contains every mutant of a level, and each one is
switched on by one bit of its ``signoff_select`` instance, the same bit that
selects it in the sign-off's simulations. The select is tied to bit N for
mutant N and to zero for the original. The original is read as the
reference, and the mutant is synthesized for area with every register kept
under its name.

Both designs start from the level's resets, which are held for 4 cycles in
the partitions and 48 link clock cycles at the top. A register can be encoded
differently on the two sides only where the proof shows that the encodings
agree. The check that the level's own equivalence job leaves off is off here
too, and the memory macros are black boxes compared at their pins. Each
proof was given 600 s (900 s at the top) on 2 threads. You can find the make
targets and their settings in *Tools*, the README in tools/.

With no mutant selected, every level was proved equivalent in 4 s for each
partition and 18 s at the top. As a negative case, mutant 0 of the
partition's 'all' draw, which the testbench catches, was found not
equivalent at ``txd_data[0]`` in the 734th clock cycle after reset (39 s).
A mutant that is missing from its draw makes the step fail with exit 1.

Results
-------

The first difference is given with the clock cycle after reset in which it
appears.

===================== ======= ====== ====================================== ========================================== =====
Level                 Draw    Number Change                                 Verdict (first difference)                 Time
===================== ======= ====== ====================================== ========================================== =====
endpoint_partition    all     3      ``link_read`` stuck at 1 in context    not equivalent: ``ren_in`` of context 1's  8 s
                                     1's ``ram_read_enable``                RAM 1, cycle 4
endpoint_partition    all     4      context 0's RAM 0 ``wen_in`` stuck at  not equivalent: ``wen_in`` of context 0's  7 s
                                     1                                      RAM 0, cycle 1
endpoint_partition    control 99     ``east_beat`` stuck at 1 in context    not equivalent: ``wclk`` of context 1's    7 s
                                     1's IN write gate enable               RAM 0, cycle 4
endpoint_partition_c4 all     4      as the base's 4                        not equivalent: as the base's 4            5 s
endpoint_partition_c4 all     11     as the base's 3                        not equivalent: as the base's 3            6 s
endpoint_partition_c4 control 98     as the base's 99                       not equivalent: as the base's 99           6 s
cornice               control 98     ``east_reset`` stuck at 0 in partition undecided: no proof within the time        626 s
                                     1's context 4 ``east_toggle``          given, and no difference reaching a port
===================== ======= ====== ====================================== ========================================== =====

Every difference in the partitions lies at a pin of a register file macro.
The macro is a black box here, so its pins are compared as outputs. This
agrees with *Mutant survivors* in *Test inputs*, where these mutants add
reads, hold a write enable or pulse a write clock without changing the
level's ports. The proof confirms only the change at the macro's pins, and a
test for these mutants must observe those pins or the memory contents.

At the top, 98 left one differing point, the data input of the toggle
register that the mutant no longer resets, and no difference reached a port.
The proof might hold if registers that the reset leaves unset were allowed
any value after it. That assumption drops the very reset value that the
mutant removes, so it was not used, and 98 stays open.
