# Turns design.json into the final revision's description, for make final-sources
.files |= map($src + .)
| .bench.files |= (map(if . == "model/sfb_ref.sv" then ., "model/sfb_ref_final.sv" else . end) | map($src + .))
| .model = $src + "model/sfb_ref_final.sv"
| .bench.plusargs = ($runs | split("\n") | map(select(length > 0 and (startswith("#") | not))))
