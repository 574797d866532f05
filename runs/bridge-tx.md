# Transmit pipeline runs

The transmit bench and model were run again for the transmit pipeline section of the link
protocol specification, on commit abed791 with `BUILD=build/link_b`. `protocol/bridge_tx.m`,
`rtl/link/bridge_if.sv`, `tb/unit/bridge_tx_tb.sv`, `tb/unit/link_chip_model.sv` and
`mk/bridge_tx.mk` are unchanged since 5d47ba3. The machine had no `rumur` at first, so the first
`make bridge-tx-model` stopped with "FAIL bridge-tx-model: rumur not found". The Debian package
`rumur` (2025.02.02-1) was installed and the model run again.

## Bench

```
make bridge-tx-test
clean: 6000 words sent, 6000 received, 0 refusals, 0 words refused, 0.333 words per clock
refusals: 60000 words sent, 60000 received, 7806 refusals, 6974 words refused, 0.299 words per clock
PASS bridge_tx_tb with one word in flight: 66000 words in order

make bridge-tx-stream-5
clean: 6000 words sent, 6000 received, 0 refusals, 0 words refused, 1.000 words per clock
refusals: 60000 words sent, 60000 received, 2179 refusals, 20541 words refused, 0.493 words per clock
PASS bridge_tx_tb with streaming: 66000 words in order

make bridge-tx-stream-4-negative
ERROR word 41313 taken by the chip is word 41315 of the card (220b72a7, expected e59c7f45)
bridge-tx-stream-4-negative: order loss caught
```

| Transmitter | Chip | Words per clock | Volume read-back (0x800000 words at 100 MHz) |
|---|---|---|---|
| one word in flight | no refusals | 0.333 | 252 ms |
| one word in flight | single-edge and longer refusals | 0.299 | 281 ms |
| streaming | no refusals | 1.000 | 84 ms |

The streaming rate with refusals (0.493) is not a read-back figure, because that run also has
30 % source gaps.

## Model

`make bridge-tx-model` reported 12 passed and 1 failed.

| Run | Result | States |
|---|---|---|
| one_in_flight_any_refusal | pass | 48,351 |
| gated_replay_any_refusal | FAIL, "a word was lost" (kept) | 303 |
| gated_replay_refusal_3 | pass | 78,139 |
| probe_replay_refusal_5 | pass | 109,752 |
| limit_gated_replay_refusal_2 | stopped on "a word was lost", as required | 205 |
| limit_probe_replay_refusal_4 | stopped on "a word was lost", as required | 1,222 |
| limit_replay_refusal_8 | stopped on "a word was lost", as required | 256 |
| bug_store_one_short | stopped on the store invariant, as required | 32,942 |
| bug_rewind_one_short | stopped on "a word was lost", as required | 553 |
| bug_in_flight_not_cancelled | stopped on "a word was lost", as required | 1,596 |
| bug_gate_one_edge_late | stopped on "a word was lost", as required | 272 |
| bug_one_in_flight_ignores_pins | stopped on "a word was lost", as required | 380 |
| bug_slot_never_freed | stopped on the liveness property, as required | 40,147 |

The failing run is the limit of every transmitter against single-edge refusals, so the target
exits with an error by design. `.ci/run` does not install `rumur`, so `make bridge-tx-model` and
`make model` fail on a machine without it.
