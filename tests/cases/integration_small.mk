export BUMP_PITCH := 20
export BUMP_SIZE := 6
