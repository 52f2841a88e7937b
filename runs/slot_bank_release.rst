=========================================
Slot bank release and discarded symbols
=========================================

The first run of the full testbench on the RTL failed in runs slots and
registers. With slot_ready held low while four symbols opened after the
first, the bench expected three discarded symbols and three zero pairs, and
the block discarded two and sent the third symbol's data::

    MISMATCH beats at 51162.8 ns: expected a zero pair for a discarded symbol,
             seen 34 28 549 3 11 0 38 21 0 0 0 5 0 0 28 12 guard 26
    MISMATCH register 0b SYMBOL_DISCARDS: expected 00000003, seen 00000002

The specification says that a bank waits until its second beat is accepted
at the port. slot_out freed the bank as soon as both beats had entered its
two-beat output buffer, so the buffer held a third symbol. The bench was
right and slot_out was changed: the bank is now freed in the cycle its last
beat leaves the port. A first version of the fix added two cycles to the
release and broke run roll, whose six-word symbols at full rate need the
bank back before its parity reopens. The sequencer now offers a bank's
first beat in the cycle the bank is picked and frees the bank without a
register stage, which is one cycle faster than before the fix.

=================  ======  =====
Bench run          Before  After
=================  ======  =====
slots              fail    pass
registers          fail    pass
roll               pass    pass
all twelve runs    10/12   12/12
=================  ======  =====
