# Echinus-A2A

Echinus-A2A is the attention-output all-to-all and projection block of the
inference accelerator, in ASAP7 at 1.125 GHz: eight hardened link partitions
(`a2a_port`) and a top (`echinus_a2a`) with 14 SRAMs. The specification is in
doc/plan.rst and the ports, packets and registers in doc/interface.rst.

## State

This is work in progress; nothing is signed off and no layout exists yet.

| part | state |
|---|---|
| specification and interface | written; link rules still to be model-checked |
| reference model (model/) | written; 14 self-tests pass |
| reduction pipeline model (model/reduce.m) | passes; the link message model is not written, so `make model` fails |
| partition RTL (rtl/port) | 8 of 12 units written, not simulated; `a2a_port`, `tx_credit`, `tx_framer`, `port_regs` missing |
| top RTL (rtl/top, rtl/mem) | datapath, SRAM wrappers and port-column units written, not simulated; `echinus_a2a`, `array_seq`, `cfg_decoder`, `axis_egress`, `top_regs` missing |
| testbenches | vector generators only (tests/cases); benches not written |
| constraints (sdc/) | written, not yet read by a tool |
| flow, sign-off configuration, layout | not started |

## Tools

The project needs the machine's `signoff` command (sign-off), Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts'
ASAP7 platform, Python 3 with NumPy, and rumur for `make model`.

## Tests

    make ci

runs the lock comparison and the model's self-tests. CI runs the same
command from `.ci/run`.
