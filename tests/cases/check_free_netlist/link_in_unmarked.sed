# dct_link_in's credit-bound check without its region markers, which must fail as check
# code outside a region
/\/\/ simulation check: begin$/d
/\/\/ simulation check: end$/d
