# halden-nic

An eight-port gigabit Ethernet adapter with one-step PTP time-stamping for
hosts that have no hardware time-stamping. Eight RGMII PHYs connect on one
side and an 18-pair LVDS link to the host SoC on the other. The target is a
Lattice LFE5U-85F in CABGA554, first at speed grade 8, then at grade 7 with
the same pinout, clocks and rates.

## Test

```
make test
```

runs what CI runs (`.ci/run`): Verilator and yosys lint of all RTL, the pin
check against the device database, the reference model's unit tests, the
short top-level testbench, synthesis of the whole design with `synth_ecp5`
and packing for the LFE5U-85F CABGA554 at grade 8.

Outside CI:

| Command | What it does |
|---|---|
| `make model` | link-protocol models in Murphi with rumur |
| `make -C tb long` | long top-level testbench |
| `make release` | full-size place and route, four seeds side by side |
| `flow/ooc.sh TOP MHZ OUT SEED FILES...` | out-of-context timing of one unit |

`build/` holds every result and can be removed; each stage is redone when
the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface note, pin and clock plans, design review |
| `rtl/` | SystemVerilog: `common`, `port`, `core`, `link`, `top` |
| `sim/ecp5/` | behavioural models of the ECP5 primitives used by the top |
| `model/` | C++ reference model, DPI-C wrapper, command-line tool, Murphi models |
| `tb/` | top-level testbench and unit smoke tests |
| `constraints/` | LPF |
| `flow/`, `scripts/` | synthesis, place and route, checks |
| `runs/` | figures and records of the runs that decided something |
| `tests/cases/` | test inputs written for this project |

## Status

See the known issues below. Figures name the commit and run that made them.

## Known issues
