R04 Mutant draws and the tests they called for
==============================================

``signoff run signoff/dse.toml --only coverage,mutants`` on commit 1c0aff2 drew
50 mutants (30 over all modules and 20 more in control logic). Coverage passed
(90% of lines and branches) and the mutant bars passed, with four survivors:

::

  survivor 24 (all): rtl/dse_parser.sv:619: u_parser.udp_end[9] stuck at 0 in 'i0 == udp_end[10:5]'
  survivor 28 (all): rtl/dse_learner.sv:148: '~entry_removed[i]' stuck at 1, in the logic of u_learner.entry_live
  survivor 96 (control): rtl/dse_parser.sv:153: u_parser.tail_done stuck at 0 in '~tail_done'
  survivor 99 (control): rtl/dse_learner.sv:456: 'act_allocate & hit_free' inverted as the condition of ... g_entry[1].way_q

Each survivor was applied by hand to a copy of the RTL and run against the
testbench.

- 24 changes where a datagram ends when it ends past byte 512. No test sent
  such a frame. The ``dhcpv4`` and ``dhcpv6`` runs now send requests whose
  datagrams end at bytes 513 to 2047, with a 2,048-byte frame among them, and the
  mutant fails both runs (the UDP checksum at byte 40 or 60 differs).
- 96 adds one pop in the last drain cycle, of a word past the datagram's end.
  Run side by side with the real RTL on identical inputs, all twelve runs showed
  no difference at any output in any cycle. We found no test that can catch it.
- 28 lets a removed stash entry count as live in the learner's own compares.
  Its only effect seen was in cycles where the interface leaves the answer free.
  No test that follows from the specification caught it.
- 99 changes which way a newly parked victim tries first. The interface
  specification does not define the cuckoo path, so no test derived from it can
  tell the two apart.

The run on commit e436c06 in CI gave 47 caught, 2 set aside by rule (idle RAM
pins) and 3 survivors (28, 96 and 99, now drawn under other numbers). All three
stay listed as open in the README.
