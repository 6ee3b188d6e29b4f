# ulmac.nolayout.toml  Stands for ulmac.die.toml in runs without a layout
#
# 'make function' (and so CI) runs the function checks on no layout, where
# the die area is not measured; it names this file as die_goal. The whole
# run ('make signoff') includes ulmac.die.toml and judges the die-area goal.
