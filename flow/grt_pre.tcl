# Global routing: on-chip variation for the stage's repair

# The constraints passed on from the tree stage carry no derates, so the
# repair on global-route parasitics would time setup and hold without them.
source $::env(CFR_DERATES)
