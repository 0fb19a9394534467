include = "signoff/retry_decoder.toml"
name = "retry_decoder-patch"

# A metal-only change, judged in its own folder with '-D route=build/route_patch/NAME' (make metal_change_frozen)
# against the routed layout that it was made from.
[frozen]
start = "build/route/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps every cell, fill, pin and the outline of the base layout"
