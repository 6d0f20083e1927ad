# Protocol models

.PHONY: all
all:
	./run.sh
