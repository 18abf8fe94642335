r46: the locked cell count at the planned 80,000
================================================

The locked limits of both configurations now give ``cells = 80000``, the
specification's planned size, where they gave 160,000. The size check
admits 1.5 times the planned count, so its bar is 120,000 logic cells
(buffers and ties aside). The row ``lock-cells`` that listed the old figure
is removed from ``signoff/pending``, which is now empty.

Run at commit 9d7ce6d with the new limits copied into ``signoff/``: synthesis
of both configurations and of both ECO copies (``make synth eco-synth``),
then ``signoff run signoff/NAME.toml --only lock,size`` for each of the four
sign-off configurations, each with its own output folder. Sign-off command
1.6d.

=======================  ======  ==================  ==================  ===========
Configuration            lock    synthesized cells   logic cells (size)  bar
=======================  ======  ==================  ==================  ===========
``nahanni_adp``          PASS    75,539              75,205              120,000
``nahanni_adp_t16``      PASS    65,041              64,790              120,000
``nahanni_adp_eco``      PASS    77,168              76,908              120,000
``nahanni_adp_t16_eco``  PASS    64,521              64,244              120,000
=======================  ======  ==================  ==================  ===========

Each run ended ``SIGNOFF PARTIAL`` with 2 passed, as ``--only`` gives. The
lock check of the two base configurations reads both locked files and
finds the limits file included; that of the ECO configurations reads the
locked files. The size check notes that the cells inside the ADC are not
counted.

Excerpt (``nahanni_adp``)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 18 s
          pass cells: 75205 cells (at most 1.2e+05), buffers and ties aside; 80000 planned
  figures: synth_cells=75539 logic_cells=75205 registers=15738
