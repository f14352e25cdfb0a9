# Global routing overflow cases

Inputs of `make ci-overflow-check`. `clear.log` and `left.log` are the closing congestion tables of two global
routes of the flow's own example design (gcd) in the kit, one with the stock settings and one with 93% of every
layer's tracks taken away, and `report.rpt` is the start of the congestion report that the second route wrote.
