# Interpreter without KLayout's module
# step: check
# expect: FAIL btb_bank.gds: cannot be read, klayout.db does not import
python="$python -S"
