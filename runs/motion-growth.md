# Growth of the merge unit with the motion check

The motion check may grow the merge unit (`exposure_rings` and `merge` with
`merge_table`, `merge_table_ram`, `noise_table_ram`, `dsp_mult`, `ram_sdp` and
`sync_bit`) by a tenth of the unit at release 1.0, rounded down, in every
resource. `flow/merge_growth.py` synthesizes each top alone with `synth_ecp5`
as the full build runs it, twice, and stops if the two counts differ or a count
is missing. LUT4 counts a CCU2C carry cell as two. Release 1.0 is the tree of
commit 84d3a0d (the release RTL of 31ed2b3), unpacked with `git archive` into
the build folder, so both releases go through the same script and settings.

```
make growth       # python3 flow/merge_growth.py --base 84d3a0d --out build/growth
```

Yosys 0.69. The script reads only the files of the modules under each top,
because the result of `synth_ecp5` also moves with files that the unit does not
use: with every file of `rtl/` read, release 1.0 counts 1,254 LUT4 instead of
1,257.

## Budget and result

| Resource | Release 1.0 | Budget | Release 2.0 | Growth |
|---|---|---|---|---|
| LUT4 with carry | 1,257 | 125 | 1,366 | +109 |
| FF | 1,360 | 136 | 1,300 | -60 |
| EBR | 15 | 1 | 16 | +1 |
| MULT18X18D | 3 | 0 | 3 | 0 |

```
merge unit of /work/main
                    LUT4   CCU2C  LUT4+2CCU2C   PFUMX  L6MUX21  TRELLIS_DPR16X4  TRELLIS_FF  DP16KD  MULT18X18D
exposure_rings       200       0          200      79        4                0         434      11           0
merge                870     148        1,166     114       11                0         866       5           3
total              1,070     148        1,366     193       15                0       1,300      16           3
...
merge growth: within budget
```

`exposure_rings` is unchanged. The growth is all in `merge`, from 1,057 to 1,166
LUT4 with carry, 926 to 866 flip-flops and four to five EBRs.

## Estimate before the RTL

The check was counted part by part before any RTL was written, together with
the savings in the merge that were planned to pay for it:

| Part | LUT4 | Carry (LUT4) | FF |
|---|---|---|---|
| noise index, `x_M` or `x_S` by the pair flag | 10 | | 10 |
| noise table port B address, data and write enable, bank bit | 10 | | 6 |
| noise entry carried to the threshold stages | | | 19 |
| full-scale tests and fallback select flags | 14 | | 10 |
| floor base `rho_b >> 4` and base select | 25 | | 25 |
| threshold shifter `(8 B) >> m`, 17 bits, and the reach test | 48 | | |
| `\|d\| > T` as one 19-bit sum | 2 | 20 | 36 |
| fallback radiance, 3:1 select of 22 bits | 36 | | 66 |
| final select, fallback or blend | 22 | | 1 |
| check, total | 167 | 20 | 173 |
| `R_b` carried as its low five bits | -17 | | -34 |
| blend multiplier takes `alpha << s`, no 22-bit product shifter | -30 | | |
| knee clamp as a bit test | -15 | | -4 |
| response bank select ahead of its register | | | -54 |
| one pixel register for each ring word register | | | -72 |
| both table copies on one address, three cycles an entry | -20 | | -20 |
| net | +105 | | -11 |

Measured by removing the check from the final RTL (the fallback flag held at 0,
so that synthesis drops the check, the noise EBR and the fallback path), the
check costs 158 LUT4 with carry and 163 flip-flops, and the rest of the merge
gives back 49 LUT4 and 223 flip-flops against release 1.0. Part by part the
removal figures move by up to 20 LUT4 from one build to the next, so only these
totals are given.

## How it was fitted

The first RTL had every part of the estimate and every planned saving, and the
check in stages 7 to 9 with the fallback select in front of the radiance code.
It came out 209 LUT4 over release 1.0 (counted then with every file of `rtl/`
read, 1,463 against 1,254), far above the estimate. `synth_ecp5` maps with
`abc9` for delay, and a value that feeds two consumers inside one deep
register-to-register cone is built again for each. The estimate had counted
every part once.

Attempt 1 moved the floor base select behind the register of `R_b >> s`, so
that the shifted radiance feeds only the `d` sum and a register (28 LUT4 by
itself), and folded the rounding of `R_L` into the response lookup sum, which
removes a 16-bit adder. Attempt 2 moved the compare sum one stage earlier and
merged the choice between `F` and the blend into the blend's last register, so
the priority encoder of the radiance code reads a register again and the
fallback radiance needs one stage less. Both are plain savings of logic, with
no change of the rule or of the latency.

| Step | LUT4 with carry | Growth | FF growth |
|---|---|---|---|
| first RTL (every file of `rtl/` read) | 1,463 | +209 | -9 |
| attempt 1 (every file read) | 1,404 | +150 | -1 |
| attempt 1 (unit files) | 1,398 | +141 | -1 |
| attempt 2 (unit files) | 1,366 | +109 | -60 |

Other changes were tried and not kept:
the shift of the pair from registered rounding outputs (+2), the full-scale
flags at the unpack stage (+23), the radiance exponent of `F` computed early
(+21), the fallback select with a synchronous reset for its upper bits (+7),
the copy source as an OR of two reset EBR outputs (-1, against -16 on
`merge_table` alone).

## Tests

The unit testbench (`sim/unit/merge_lum`, `python3 run.py lum short full`)
passed on the final RTL. Its short case now has five frames with the check on
or off after a noise table write, compared pixel for pixel with
`fixed.merge_check`: 325 pixels at `|d| = T` and 127 at `|d| = T + 1`, floor
entries (codes 60 to 66 in both pairs), S at full scale with M or L below it,
all three at full scale, the check off, and noise writes with commits, a
refused write during the copy and junk above bit 3. 2,051 pixels are decided by
the written noise entries. `python3 plant.py` caught 21 of its 21 planted
faults. Eight are new (the enable, the fallback order, the threshold shift, the
floor base, a negative `d`, the reach test, the noise copy bank and the noise
write bits), and the two of the response copy were rewritten for the new copy.

The growth check was seen to fail on bad trees: a fourth multiplier planted in
a copy of `merge.v` gave `merge growth: FAIL, over budget in MULT18X18D` (status
1), a syntax error in a copy of `merge_table.v` and an empty `rtl/` gave errors
with status 2.

## Not checked

The whole design with the check was not synthesized or placed and routed here,
and the four-channel growth in the full netlist was not measured. The margin to
the budget is 16 LUT4, about the size of the changes that `abc9` makes from one
build to the next, so every change of the merge needs `make growth` again. The
table copy now takes 3,072 `sys` cycles instead of 1,024.
