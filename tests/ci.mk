# Kasos-TPG continuous integration

# model, bench, flow through global placement, equivalence and early sign-off
ci:
	bash tests/ci_steps.sh
