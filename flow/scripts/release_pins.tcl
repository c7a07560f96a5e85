# the level's own pin rules, then every pin where the earlier layout put it
source $::env(LEVEL_PINS)
source $::env(RELEASE_PINS)
