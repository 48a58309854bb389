# WEST-EDGE PIN ORDER
PIN_ORDER_ODB ?= $(FINAL_RESULTS)/6_final.odb
PIN_ORDER_CSV ?= doc/pin_order_west.csv
PIN_ORDER_BUILD = $(FLOW_BUILD)/pin_order
PIN_ORDER_RUN = openroad -no_splash -threads 1 -exit

.PHONY: pin-order pin-order-check pin-order-selftest
pin-order:
	PIN_ORDER_ODB=$(PIN_ORDER_ODB) PIN_ORDER_CSV=$(PIN_ORDER_CSV) $(PIN_ORDER_RUN) flow/pin_order.tcl

# compare with a fresh table
pin-order-check:
	@mkdir -p $(PIN_ORDER_BUILD)
	rm -f $(PIN_ORDER_BUILD)/pin_order_west.csv
	PIN_ORDER_ODB=$(PIN_ORDER_ODB) PIN_ORDER_CSV=$(PIN_ORDER_BUILD)/pin_order_west.csv $(PIN_ORDER_RUN) flow/pin_order.tcl
	@diff $(PIN_ORDER_CSV) $(PIN_ORDER_BUILD)/pin_order_west.csv || \
	  { echo "PIN ORDER FAIL: $(PIN_ORDER_CSV) differs from the order in $(PIN_ORDER_ODB); run make pin-order"; exit 1; }
	@echo "PIN ORDER CHECK PASS"

# SELF-TEST
# each bad input must fail
PIN_ORDER_SELFTEST = $(PIN_ORDER_BUILD)/selftest
pin-order-selftest:
	@test -f $(PIN_ORDER_ODB) || { echo "PIN ORDER FAIL: no database $(PIN_ORDER_ODB)"; exit 1; }
	rm -rf $(PIN_ORDER_SELFTEST)
	mkdir -p $(PIN_ORDER_SELFTEST)

	! PIN_ORDER_ODB=$(PIN_ORDER_SELFTEST)/missing.odb PIN_ORDER_CSV=$(PIN_ORDER_SELFTEST)/missing.csv \
	  $(PIN_ORDER_RUN) flow/pin_order.tcl > $(PIN_ORDER_SELFTEST)/missing.log 2>&1
	cat $(PIN_ORDER_SELFTEST)/missing.log
	grep -q 'FLW-0960.*Cannot read the database' $(PIN_ORDER_SELFTEST)/missing.log

	! PIN_ORDER_ODB=constraints/gbu_func.sdc PIN_ORDER_CSV=$(PIN_ORDER_SELFTEST)/wrong.csv \
	  $(PIN_ORDER_RUN) flow/pin_order.tcl > $(PIN_ORDER_SELFTEST)/wrong.log 2>&1
	cat $(PIN_ORDER_SELFTEST)/wrong.log
	grep -q 'FLW-0961.*is not a database' $(PIN_ORDER_SELFTEST)/wrong.log

	echo 'write_db $(PIN_ORDER_SELFTEST)/no_block.odb' | $(PIN_ORDER_RUN) > $(PIN_ORDER_SELFTEST)/no_block_write.log 2>&1
	! PIN_ORDER_ODB=$(PIN_ORDER_SELFTEST)/no_block.odb PIN_ORDER_CSV=$(PIN_ORDER_SELFTEST)/no_block.csv \
	  $(PIN_ORDER_RUN) flow/pin_order.tcl > $(PIN_ORDER_SELFTEST)/no_block.log 2>&1
	cat $(PIN_ORDER_SELFTEST)/no_block.log
	grep -q 'FLW-0962.*holds no block' $(PIN_ORDER_SELFTEST)/no_block.log

	PIN_ORDER_ODB=$(PIN_ORDER_ODB) PIN_ORDER_BROKEN_ODB=$(PIN_ORDER_SELFTEST)/broken.odb \
	  PIN_ORDER_EMPTY_ODB=$(PIN_ORDER_SELFTEST)/empty.odb \
	  $(PIN_ORDER_RUN) tests/cases/pin_order_break.tcl > $(PIN_ORDER_SELFTEST)/break.log 2>&1 || \
	  { cat $(PIN_ORDER_SELFTEST)/break.log; exit 1; }
	grep '^Broken' $(PIN_ORDER_SELFTEST)/break.log

	! PIN_ORDER_ODB=$(PIN_ORDER_SELFTEST)/broken.odb PIN_ORDER_CSV=$(PIN_ORDER_SELFTEST)/broken.csv \
	  $(PIN_ORDER_RUN) flow/pin_order.tcl > $(PIN_ORDER_SELFTEST)/broken.log 2>&1
	cat $(PIN_ORDER_SELFTEST)/broken.log
	grep -q '^PIN ORDER FAIL tuple_key\[37\] has no placed shape$$' $(PIN_ORDER_SELFTEST)/broken.log
	grep -q '^PIN ORDER FAIL tuple_value\[130\] has no placed shape$$' $(PIN_ORDER_SELFTEST)/broken.log
	grep -q '^PIN ORDER FAIL tuple_mask\[2\] is not on the west edge' $(PIN_ORDER_SELFTEST)/broken.log
	grep -q '^PIN ORDER FAIL tuple_value\[200\] lies outside the die' $(PIN_ORDER_SELFTEST)/broken.log
	test "$$(grep -c '^PIN ORDER FAIL' $(PIN_ORDER_SELFTEST)/broken.log)" = 4
	grep -q 'FLW-0963' $(PIN_ORDER_SELFTEST)/broken.log

	! PIN_ORDER_ODB=$(PIN_ORDER_SELFTEST)/empty.odb PIN_ORDER_CSV=$(PIN_ORDER_SELFTEST)/empty.csv \
	  $(PIN_ORDER_RUN) flow/pin_order.tcl > $(PIN_ORDER_SELFTEST)/empty.log 2>&1
	cat $(PIN_ORDER_SELFTEST)/empty.log
	grep -q '^PIN ORDER FAIL no pin is on the west edge$$' $(PIN_ORDER_SELFTEST)/empty.log
	rm -f $(PIN_ORDER_SELFTEST)/broken.odb $(PIN_ORDER_SELFTEST)/empty.odb
	test ! -e $(PIN_ORDER_SELFTEST)/missing.csv -a ! -e $(PIN_ORDER_SELFTEST)/wrong.csv -a ! -e $(PIN_ORDER_SELFTEST)/no_block.csv
	test ! -e $(PIN_ORDER_SELFTEST)/broken.csv -a ! -e $(PIN_ORDER_SELFTEST)/empty.csv

	sed '10{h;d};11G' $(PIN_ORDER_CSV) > $(PIN_ORDER_SELFTEST)/edited.csv
	! $(MAKE) --no-print-directory pin-order-check PIN_ORDER_CSV=$(PIN_ORDER_SELFTEST)/edited.csv \
	  > $(PIN_ORDER_SELFTEST)/check.log 2>&1
	cat $(PIN_ORDER_SELFTEST)/check.log
	grep -q '^PIN ORDER FAIL: .* differs from the order' $(PIN_ORDER_SELFTEST)/check.log
	@echo "PIN ORDER SELFTEST PASS"
