# Scan flush simulation

The flush check runs the final gate-level netlists in shift mode and proves that every scan chain moves data from `scan_in` to `scan_out` through exactly the flops that the flow listed for it. Sign-off times the shift paths but does not simulate them, so this check is the only one that sees a broken or misordered chain.

## Running it

```
tests/scan/run.sh channel        # partition, 12 chains
tests/scan/run.sh top            # top with its four partitions, 64 chains
tests/scan/run.sh channel-bad    # must fail on the rewired chain
```

By default the script reads `6_final.v` and `scan_chains.txt` from each level's results folder. Netlists can be given after the level, and `CHANNEL_CHAINS` and `TOP_CHAINS` name other chain files. For the top, every netlist given is compiled, so the partition netlist must be among them. Outputs go to `build/scan` (or `SCAN_BUILD_DIR`).

## What the bench does

The inputs are held as in the shift constraints:

| Input | Value |
| --- | --- |
| `scan_en`, `test_mode` | 1 |
| resets (`core_rst_n`, `pos_rst_n`, `lnk_rst_n*`) | 1 |
| chain clocks | 10 ns period, one clock at a time |
| other inputs | 0 |

Each clock is run on its own while the others are held low, for the longest chain on that clock plus 32 shifts. A chain that picks up a flop of another clock therefore stops shifting and fails. Each chain gets its own pseudo-random stream at `scan_in`. The bit presented before shift clock n must appear at `scan_out` after shift clock n + length - 1, inverted once per flop, because the SDFH has only QN. Every checked bit must match, and an X counts as a miss. A failing chain also reports which `scan_in` and lag its output does follow, when one fits.

Partition chain k of `u_channelN` is top chain 12N + k. Its clock is `core_clk`, or `lnk_clkN` for the partition's `lnk_clk` chain. Top chains 48 to 63 come from the top's own chain file.

Before the run, the script also checks that the SDFH instances of each module are exactly the flops listed in its chain file, so a flop left out of every chain fails even though the flush itself cannot see it.

## Cell models

The bench uses the kit's RVT behavioural models from the platform folder, renamed for the L and SL cells, and writes them to `build/scan/cells` on each run. Flop and latch outputs get a 10 ps delay there. In a zero-delay run, a flop behind a deeper branch of the clock tree could otherwise capture its neighbour's new value on the same edge. The gates that only form timing check conditions are left out, which halves the run time. The bench must therefore be built without `-gspecify`. Clock gates keep the kit's latch model, and fill and tap cells use the kit's empty modules. The SRAM uses the project's own model. A cell without a model stops the build, and the check fails.

## Faulty netlist

`channel-bad` copies the partition netlist and moves the SI of the middle flop of chain 1 to the QN of the middle flop of chain 2. The check must report `SCAN FLUSH FAIL` with chain 1 as the only failing chain, and the mode then exits 0.
