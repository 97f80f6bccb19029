# Chalk-CSU hand-off views

Generated files: copied by `make copy-views` from build/pnr/views of a closing run's build, and compared with the
ones just built by sign-off's `rebuilt` check (signoff/chalk_csu.toml). Do not edit them; rebuild with `make handoff`.

- chalk_csu.lef: abstract (flow/lef_abstract.py)
- chalk_csu_ss.lib, chalk_csu_ff.lib: functional timing models at SS and FF, with chalk_csu_ss_min.lib and
  chalk_csu_ff_min.lib as their min libraries (read_liberty -min)
- chalk_csu_shift_ss.lib, chalk_csu_shift_ff.lib and their _min libraries: scan shift timing models
- chalk_csu_func.sdc, chalk_csu_shift.sdc: stand-alone constraints of the two modes

The README's "Hand-off views" section says what each holds and how they are built.
