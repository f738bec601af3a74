# beijing-fca

.DEFAULT_GOAL := help

BUILD ?= build

-include tools/tools.mk
-include mk/*.mk

.PHONY: help
help:
	@echo "targets: see README.rst"
