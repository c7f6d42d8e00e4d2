# A request short of credits is replayed at once instead of waiting for a full pool
s/done_credit = done_credit | bank_done_wait_credit\[b\];/done_credit = done_credit;/
