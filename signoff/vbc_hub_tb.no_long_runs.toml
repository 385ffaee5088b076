# no extra bench, for CI's mutant check in scripts/ci.sh
