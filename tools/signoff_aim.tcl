# Steps and reports from here on time as sign-off does; the setting stays in the database.
# Port delays are fixed budgets, not shares of the period, so they do not grow with it.
set_signoff_aim -ports 0
