# Spare-mapped A1 patches

These files are generated: `make a1-spare-map` runs `eco/a1_count.sh`, which synthesises A0 and A1 with the
flow's own settings, maps the patch modules of `eco/a1_patch.sv` onto the spare functions with
`eco/a1_spare_map.tcl`, checks the patched A0 against A1 with `eco/a1_eco_check.py`, and copies the results
here. Edit the patch modules or the RTL patches, never these files.

| File | Content |
|---|---|
| `eco_grant.v`, `eco_axi_error.v`, `eco_error_core.v`, `eco_status_read.v` | Patch modules in spare-cell functions |
| `ports.json` | Each module port with the A0 net or pin that it binds to, read by `eco/a1_eco.tcl` |
| `ports.md` | The same binding as a table, with the A1 register name of each patch flop |
