# Enter the head-write step for a decision without a head write
/^ *: (trans_write ? FIN_TRANS_WRITE : (head_write_needed ? FIN_HEAD : FIN_FREE));$/s/(head_write_needed ? FIN_HEAD : FIN_FREE)/FIN_HEAD/
