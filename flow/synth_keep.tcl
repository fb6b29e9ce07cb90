# KEEP KIT-CELL WRAPPERS
# The slang front end makes one module per instance (sync_cell$bonham_llr.u_...),
# so the wrappers are matched by the part of the name before the dollar sign.
foreach wrapper $::env(KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 "$wrapper\$*"
}
