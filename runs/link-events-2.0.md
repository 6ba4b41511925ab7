# Link-event runs on release 2.0

The three top-level runs link_a, link_b and link_c land each link event of
release 2.1 exactly where the rules of the specification decide it (review rows
E1 to E9). Each was run once against the release 2.0 receiver and once against
the release 2.0 channel model, to see the cases fail where that release decided
differently.

```
tests/top/links_on_release_2.0.sh        # RELEASE=9eb6d58 by default
```

The script takes `rtl/` of 9eb6d58 (release 2.0) with the rest of the tree at
head, and separately the 2.1 model and scene generator with `channel.py` of
9eb6d58, so the cases are rendered by the 2.1 generator in both runs. The
channel probe binds to `s_count_held`, which the 2.0 receiver lacks, so the
script ties that net to 0 in its copy. The probe's hold assertion then fires on
every overtake of an S line in the RTL run, which says no more than that 2.0 has
no hold. The 2.0 channel model gives no `first_missing` and no motion
decisions, so in the model run the link-column check fails on every port and
the decision check stops with a TypeError, after the pixel comparison has run.

It ran on a clean clone of 187f54a, with the script as committed in 1fbaa58,
in 30 s. All six runs failed (127 failure
lines against the 2.0 RTL, 58 against the 2.0 model), and the script passed.
With `RELEASE=HEAD` both runs pass and the script fails (`runs failed: 0 of 6`).
Every run against the 2.0 RTL also fails its VERSION read (0x0200 against
0x0201).

| Run, sensor | Rows | Release 2.0 RTL | Release 2.0 model |
|---|---|---|---|
| link_a stop_end, link_c stop_end_slow | E1, E2 | fails: rows 4 and 9 substituted from column 0 where the rules keep them whole, rows 3, 7 and 10 from column 0 where the rules give 360, 780 and 36, status word 7 reads 0 against 2 and 3 | fails: the model counts no check failure (err_check 0 against 5) and 2,539 and 2,614 pixels differ |
| link_a hold_fast, hold_slow | E4 | fails: the runs at and above the threshold are not substituted (column -1 against 0, 246 and 486), 5,748 to 7,188 pixels differ per frame | fails: 5,748 to 7,188 pixels differ per frame, and the model substitutes 0 or 1 rows where the RTL substitutes 3 |
| link_a restart, link_c restart_fast | E3 | fails: rows 2, 9 and 11 substituted from column 0 where the rules keep them, 2,721 to 6,341 pixels differ | passes the pixel comparison (the 2.0 model already took the preamble) |
| link_b second_stop | E5 | passes (the 2.0 receiver already qualified after 13,824 sensor cycles) | fails: loss events 3 against 2 in the status line of four frames |
| link_b fail_black | E6 | passes | passes the pixel comparison (no rule changed) |
| link_b stop_s | E7 | passes | passes the pixel comparison, because the row is black at the port; the model test test_clock_stop_in_an_s_line fails on all four of its cases with the 2.0 channel model |
| link_b false_lm, link_c false_s | E8 | fails: rows 6 and 9 of false_lm substituted from column 0 against 252 and 192, status word 7 reads 0 against 1 on both | fails: 3,036 and 3,087 pixels differ, with one more inserted tick in false_lm |
| link_c dropout_4094 | E9 | fails only on the tied-off hold net | passes the pixel comparison (no rule changed) |

So every event on which one side of release 2.0 differed fails on that side:
the receiver for E1 to E4 and E8, the model for E1, E2, E4, E5, E7 and E8. E6
and E9 were gaps of the specification and the testbench, and neither side of
2.0 decided them differently. The model tests of the link rules
(`tests/model/test_link_events.py`) were also run with the 2.0 `channel.py` in
place and failed 57 of 58, many of them only because that model gives no
`first_missing`.

## Not checked

The script counts failed runs, not the failure of each case, so the table above
was read from its two logs. Against the 2.0 RTL, dropout_4094 fails only
through the tied-off net, and against the 2.0 model the stop_s row is seen only
in the model tests, not at the top level.
