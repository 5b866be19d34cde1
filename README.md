# Straiten compounding engine

Spatial compounding engine for the compounding board of a hybrid ultrasound and photoacoustic scanner, on the LFE5U-85F (speed grade 8, CABGA381). It receives line-interleaved steered frames over an eight-lane LVDS link, resamples them onto a 384 × 320 grid, sums and normalizes each set, and writes the compounded frames to a cine loop in SDRAM. Photoacoustic frames are stored raw.

## Test command

```
make test
```

It lints the RTL, runs the reference model's unit tests, checks the pin plan and LPF, runs the short-frame top-level testbench, synthesizes the whole design, packs it for the device and checks that planted bugs are caught. It ends with a line `N passed, N failed`. CI runs it through `.ci/run` on a clean checkout.

## Status

Work in progress. See the known issues below.

## Known issues

| Item | Status | Reason |
|---|---|---|
| Whole design | not yet built | the repository is being started |
