# Hand-off views of release 1.0

These files are generated, not written: `make views` builds them in `build/views`
from the final database and SPEF of the flow, and they were copied here from the
build of run 09. The sign-off's rebuilt check compares each of them with the one
just built, so they are copied again whenever a change moves them.

| file | view |
|---|---|
| `tpd.lef` | LEF abstract, pins on their edges and layers, M1 to M7 obstructed |
| `tpd_slow.lib` | Liberty at SS, 0.63 V, 100 C, mode func |
| `tpd_typical.lib` | Liberty at TT, 0.7 V, 25 C, mode func |
| `tpd_fast.lib` | Liberty at FF, 0.77 V, 0 C, mode func |

Arcs that pass a macro rest on the macros' typical-only Liberty view and are
estimates; no port arc of this block passes one. The integration notes give
the views' figures and how they were made.

`eco1/` holds the same four files for release 1.1, which `make eco1-views`
builds in `build/views/eco1` from the ECO's final database. They were copied
there from the build of run 15, whose route ends with no violation. The LEF
abstract equals release 1.0's.

The two timing groups of `rst_n` come out of `make views` in an order that
depends on the machine, with equal values. The committed files have the
order that the machines of runs 14 and 15 write, which for release 1.0 is the
order of its release.
