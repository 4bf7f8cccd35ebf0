.PHONY: ci model test-model

# continuous integration: function checks beside the flow through placement
ci:
	bash flow/ci.sh

test-model:
	$(PYTHON) -m pytest -q tests/test_checker_model.py

# protocol and pipeline models, outside CI
model:
	$(MAKE) -C model murphi
